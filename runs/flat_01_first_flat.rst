.. ----------------------------------------------------------------------
.. flat_01_first_flat.rst
.. First flat timing across both levels
.. ----------------------------------------------------------------------

==========================================
flat_01: first flat timing of both levels
==========================================

The routed top of run top_06 and the routed slice of run slice_09 were
timed flat with ``make flat-timing FLAT_TOP=build/signoff/frag_top.whole``
at commit a7399cd. The script reads both final netlists as the sign-off
runs wrote them, links ``frag_top``, reads the top's parasitics and each of
the eight slice instances' own parasitics (``read_spef -path``), and applies
the top's constraints of each mode with propagated clocks. Setup is timed at
SS and hold at FF, one session each. The results are listed below.

=======  ======  =====  ==========  ==========  =========
Mode     Corner  Check  Worst (ps)  Total (ps)  Verdict
=======  ======  =====  ==========  ==========  =========
func     SS      setup  -0.3        -0.3        fail
func     FF      hold   +1.5        0           pass
shift    SS      setup  +772.2      0           pass
shift    FF      hold   +8.0        0           pass
=======  ======  =====  ==========  ==========  =========

The one failing endpoint is ``u_merge_east/mac_valid``, from the port
``mac_ready[1]``::

   528.1  528.1   clock network delay (propagated)
   425.0  953.1 ^ input external delay
   ...    hold14568 .. hold22268 (8 buffers, 284 ps)
         1337.2   data arrival time
   442.0 1383.0   clock network delay (propagated)
         1337.0   data required time
           -0.3   slack (VIOLATED)

Diagnosis
=========

The input budget counts from the mean clock arrival at the registers. In
the top's own run that mean is taken over the top's registers only, about
440 ps at SS, while flat it is taken over all 58,218 registers, of which the
slices hold 52,432 at about 530 ps (the top's tree reaches each slice's
``clk`` pin at about 270 ps and the slice's own tree adds about 260 ps). The
flat reference is therefore about 90 ps later. The hold repair of the top
had put eight buffers on this path against the earlier reference, and
flat the same path then misses setup by 0.3 ps. The same shift makes hold
easier on every input port in the flat view.

Flat, the clock reaches registers between 412 ps (the SRAM clock pins of a
slice) and 561 ps (the merge's MAC data registers), a spread of 149 ps at
SS.

Fix, not yet made: balance the top's own registers to the slices' internal
arrival, so that both references agree, or remove the surplus hold buffers
on ``mac_ready`` by a scripted ECO and recheck hold in the top's own run.
Until then the miss stands in ``signoff/pending`` as ``flat_timing``.
