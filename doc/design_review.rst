.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ----------------------------------------------------------------------

=============================
mollendo-frag design review
=============================

The plan was reviewed against the requirements by working concrete cases
through it. The table below keeps each finding that held, with its failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Rows R1 to R7 come from the first review of the plan, rows S1 to S5
from a second review, and row R8 from the four-state analysis of the reset
scheme.

1 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four slices of one port each hold a 1,514-byte fragment. The merge sends
       one frame at a time at one beat in four cycles, so the port carries
       about 136 Gb/s and each slice a quarter of its rate.
     - Serious
     - None in the design. Full rate needs a frame buffer of about two SRAMs
       per slice. The port rate is stated in the interface specification
       (section 5.1) and listed in the README as a limit.
     - Top bench run ``workload`` prints ``FIGURE mac_gbps`` (135.6 Gb/s)
   * - R2
     - Both resets fall together. A divider held in core reset stops
       ``axi_clk``, so the AXI reset never acts and a stale write address is
       later paired with new data.
     - Serious
     - Both resets are synchronized on ``clk``. ``axi_clk`` runs through a core
       reset (R8). Either reset clears the AXI handshake state, and the AXI
       ready outputs are low while either acts.
     - Top bench runs ``reset_core``, ``reset_axi`` and ``reset_min``,
       four-state check after reset (``make xcheck``)
   * - R3
     - An AXI write of 1,000 to counter 7 meets grants on destination 7 in back
       to back core cycles. A strobe held for two core cycles acts twice and
       two packets get identifier 1,000.
     - Serious
     - Write strobes act only in the core cycle that ``axi_phase`` marks. The
       order against a grant in the same cycle is fixed in the interface
       specification (section 5.2). Core status is held in core registers that
       the AXI side reads.
     - Top bench run ``idwrite`` (identifiers unique under an AXI write in
       every phase of the grants)
   * - R4
     - With 0.45 ns on every slice output, ``enc_ready`` leaves the top 75 ps
       for about 165 um of wire from a south-row slice.
     - Serious
     - ``in_ready`` has its own slice budget of 0.60 ns and comes from a
       register next to its pin.
     - Placed timing of ``frag_top``, flat timing on every ``enc_ready`` path
   * - R5
     - A fixed slice-to-port map gives port 1 only two slices at
       ``SLICES`` = 6.
     - Moderate
     - Slices west of the sensor feed port 0 and those east of it port 1
       (4 and 4, 4 and 3, 3 and 3).
     - Elaboration and synthesis of ``frag_top`` at 6, 7 and 8 slices
       (run top_00)
   * - R6
     - With ``scan_en`` high the divider's gate passes every edge, so a 1.882 ns
       ``axi_clk`` in ``shift`` would be wrong.
     - Minor
     - ``axi_clk`` is defined in ``func`` only.
     - ``signoff run --early`` in both modes
   * - R7
     - The ``cells`` values were called ceilings at twice the estimate, but the
       size check allows 1.5 times them.
     - Minor
     - The specification states it (section 1.1).
     - None, a statement only
   * - R8
     - In a four-state simulation a divider that toggles through the core reset
       starts unknown and stays unknown, so ``axi_clk``, ``axi_phase`` and every
       AXI register are unknown after power-on reset.
     - Moderate
     - While the core reset acts the gate passes every ``clk`` edge and the
       divider is held at its start phase, so every ``axi_clk`` register is
       cleared and the phase is known when the reset ends.
     - Four-state check after reset (``make xcheck``), top bench run
       ``reset_min``
   * - S1
     - All four slices of a port send 1,514-byte fragments. The port carries
       one slice's rate, 272 Gb/s for both ports together.
     - Serious
     - Same case as R1. Not fixed: a frame buffer per slice would add about 16
       SRAMs beyond the 32 of the requirements and change the die. Still open
       and listed in the README and in ``signoff/pending``.
     - Top bench run ``workload`` prints ``FIGURE mac_gbps`` (135.6 Gb/s)
   * - S2
     - A sensor with pins on a short edge turned to face west needs a quarter
       turn, which a FinFET layout does not allow.
     - Serious
     - The sensor is placed upright (R0 or MX only). The spine is about 75 um
       high for the 50 by 65 um keep-out, and the pin corridor leaves through
       the lane above or below the sensor.
     - Top floorplan check ``flow/checks/check_top_floorplan.py`` (sensor
       orientation, keep-out)
   * - S3
     - A valid 16,400-byte packet (1,026 words) fills the 1,024-word ring, the
       cutter waits for a last word that cannot enter, and the slice hangs.
     - Serious
     - The largest frame is 1,024 words. A longer frame is accepted and
       discarded through its last word and counted as a drop with cause 2
       (interface specification section 3.2).
     - Slice bench run ``malformed`` (frames of 1,024 words, one byte more
       and longer, each followed by normal traffic)
   * - S4
     - ``rst_n`` alone is pulsed in mid-packet. The slice takes the rest of the
       packet as a new one, and the MAC joins a cut-off frame to the next.
     - Moderate
     - The interface specification (section 5.4) makes ``rst_n`` the reset of
       the encapsulation stage's and the MACs' stream logic too, so both
       streams restart at a first word.
     - Slice bench run ``reset`` and top bench run ``reset_core`` (traffic
       restarts at a first word in the first cycle after reset)
   * - S5
     - ``enc_ready`` from an outer south-row slice: a 0.60 ns slice budget
       leaves about 50 ps for the clock to reach the slice from the north edge.
     - Moderate
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels on both sides. Only the skew of the port
       register from the mean remains, which the clock check bounds at 30 ps.
     - Flat timing across both levels on every ``enc_ready`` path
