.. ----------------------------------------------------------------------
.. flat_05_eco_01.rst
.. Flat timing of both levels on the top of ECO 1
.. ----------------------------------------------------------------------

==============================================
flat_05: flat timing of ECO 1's top
==============================================

The routed top of ECO 1 (run eco_01, extracted by its whole sign-off run
into ``build/signoff/frag_top_eco1``) and the routed slice of run slice_10
were timed flat with ``make flat-timing FLAT_TOP=build/signoff/frag_top_eco1
FLAT_BUILD=build/eco1/flat THREADS=4``, the step that ``make
frag_top-eco-checks`` runs, at commit 602bd92. The method is that of run
flat_04. The results are listed below against it.

=======  ======  =====  =====================  =================
Mode     Corner  Check  flat_04, release 1.0   flat_05, ECO 1
=======  ======  =====  =====================  =================
func     SS      setup  +4.1 ps                +2.4 ps
func     FF      hold   +7.0 ps                +5.7 ps
shift    SS      setup  +820.0 ps              +820.0 ps
shift    FF      hold   +5.0 ps                +5.3 ps
=======  ======  =====  =====================  =================

Every case passes. The worst setup path at SS is flat_04's, from
``enc_data[1003]`` to an ingress register of slice 7, and the worst hold
path at FF in both modes runs from ``enc_desc[157]`` to an ingress register
of slice 2, as in flat_04; no path of the new unit is among the worst. The
input delay of the setup path starts 1.6 ps later than in flat_04, since
the new registers, whose clock gates put them some 70 ps after the mean,
moved the mean clock arrival from which the port budgets count; the rest
of the path is within 0.1 ps of flat_04.

An earlier layout of the ECO, whose chains ended on new registers (run
eco_01, trial 7), gave +0.9 / +5.3 ps in func and +820.0 / +5.7 ps in shift.
There the worst setup path ran to slice 1 from ``enc_data[184]``, whose
repeater drove 0.7 fF more from the coupling of a new wire beside it.
