.. ----------------------------------------------------------------------
.. flat_03_revision2.rst
.. Flat timing of both levels with the frame buffers
.. ----------------------------------------------------------------------

==============================================
flat_03: flat timing of revision 2
==============================================

The routed top of run top_10 (revision 2, extracted by its whole sign-off
run into ``build/signoff/frag_top``) and the routed slice of run slice_10
(extracted by its whole sign-off run into ``build/signoff/frag_slice``)
were timed flat with ``make flat-timing THREADS=2`` at commit 92f18e1. The
method is that of run flat_01: both final netlists, each instance of the
slice with its own parasitics, and the top's constraints of each mode. The
results are listed below against flat_02 (revision 1).

=======  ======  =====  ==============  ==============
Mode     Corner  Check  flat_02 (ps)    flat_03 (ps)
=======  ======  =====  ==============  ==============
func     SS      setup  +11.0           +9.6
func     FF      hold   +9.9            +7.7
shift    SS      setup  +782.8          +822.2
shift    FF      hold   +4.1            +7.0
=======  ======  =====  ==============  ==============

Every case passes, with no negative slack on any endpoint. The worst setup
path at SS runs from the port ``scan_in[247]`` to a row register of frame
buffer 7 (``u_buffer[7].u_framebuf/row_data[37]``), whose scan input holds
the functional budget of 425 ps in ``func``. The worst hold path at FF in
both modes runs from ``s_axi_araddr[5]`` to the register slave's read
address register.

Not run: a flat check of electrical limits beyond the report that the
script writes (``*_electrical.txt``), which was not read against a limit.
