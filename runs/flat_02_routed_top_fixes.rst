.. ----------------------------------------------------------------------
.. flat_02_routed_top_fixes.rst
.. Flat timing of both levels after the top's fixes
.. ----------------------------------------------------------------------

=================================================
flat_02: flat timing after the top's grid fixes
=================================================

The routed top of run top_09 (extracted by its sign-off run into
``build/signoff/frag_top.fix``) and the routed slice of run slice_09 were
timed flat with ``make flat-timing FLAT_TOP=build/signoff/frag_top.fix``
at commit f663119. The method is that of run flat_01. The results are
listed below against flat_01.

=======  ======  =====  ==============  ==============
Mode     Corner  Check  flat_01 (ps)    flat_02 (ps)
=======  ======  =====  ==============  ==============
func     SS      setup  -0.3            +11.0
func     FF      hold   +1.5            +9.9
shift    SS      setup  +772.2          +782.8
shift    FF      hold   +8.0            +4.1
=======  ======  =====  ==============  ==============

Every case passes, with no negative slack on any endpoint. The worst setup
path now runs from the port ``scan_in[152]`` into slice 7's input register
``u_ingress.port_data[125]``. The ``mac_ready[1]`` path of flat_01 no
longer leads: the new placement and hold repair left it fewer hold
buffers. Flat, the clock reaches the registers between 381.7 and 526.2 ps
at SS (144.5 ps, from a slice's SRAM clock pins to its own registers) and
between 244.8 and 337.6 ps at FF.

Not run: a flat check of electrical limits beyond the report that the
script writes (``*_electrical.txt``), which was not read against a limit.
