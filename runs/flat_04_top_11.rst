.. ----------------------------------------------------------------------
.. flat_04_top_11.rst
.. Flat timing of both levels on the final top of run top_11
.. ----------------------------------------------------------------------

==============================================
flat_04: flat timing of run top_11
==============================================

The routed top of run top_11 (extracted by its whole sign-off run into
``build/signoff/frag_top``) and the routed slice of run slice_10
(extracted by its whole sign-off run into ``build/signoff/frag_slice``)
were timed flat with ``make flat-timing THREADS=2`` at commit f4a75a5. The
method is that of run flat_01: both final netlists, each instance of the
slice with its own parasitics, and the top's constraints of each mode. The
results are listed below against flat_03 (run top_10).

=======  ======  =====  ==============  ==============
Mode     Corner  Check  flat_03 (ps)    flat_04 (ps)
=======  ======  =====  ==============  ==============
func     SS      setup  +9.6            +4.1
func     FF      hold   +7.7            +7.0
shift    SS      setup  +822.2          +820.0
shift    FF      hold   +7.0            +5.0
=======  ======  =====  ==============  ==============

Every case passes, with no negative slack on any endpoint. The worst setup
path at SS runs from the port ``enc_data[1003]`` to an ingress register of
slice 7 (``u_slice[7].u_slice/u_ingress.port_data[107]``), and the worst
hold path at FF in both modes from ``enc_desc[157]`` to an ingress register
of slice 2. These stream inputs into the slices read some 5 ps less setup
flat than at the top's sign-off (+9.7 ps), where the slices are timed by
their views. Before the mending step held the AXI4-Lite outputs past the
mean clock arrival in shift, ``s_axi_awready`` read -2.0 ps of hold in
shift at FF on the same layout up to routing (run top_11, trial 13).

The same figures came out of the flat timing of trial 17, timed on the
extraction of a sign-off run with ``--only`` (``make flat-timing
FLAT_TOP=...``), which is the same layout.

Not run: a flat check of electrical limits beyond the report that the
script writes (``*_electrical.txt``), which was not read against a limit.
