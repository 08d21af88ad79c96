.. ----------------------------------------------------------------------
.. top_00_slice_count.rst
.. First synthesis of both levels and the slice count
.. ----------------------------------------------------------------------

=====================================================
top_00: first synthesis of both levels, slice count
=====================================================

Both levels were synthesized at full size at the SS corner with the
project's synthesis script, the slice from RTL commit 41939c4 and the top
from RTL commit 49ab814 with the slices as black boxes. The cell counts are
compared with the plan in the table below.

===================  ==============  ==============  ==============
Level                Planned cells   Synthesized     Registers
===================  ==============  ==============  ==============
``frag_slice``       26,000          18,366          6,651
``frag_top`` logic   16,000          18,103          5,786
===================  ==============  ==============  ==============

The subsystem therefore holds 8 x 18,366 + 18,103 = 165,000 cells at
``SLICES`` = 8, 146,900 at 7 and 128,300 at 6. The count nearest to the
planned 224,000 is reached at 8, the largest allowed value, so ``SLICES``
stays at 8. The slice is smaller than planned because its header template
and packet records are narrower than the estimate assumed. The top is 13%
larger, mostly in the two merges, whose separate beat-assembly and output
registers (578 bits each) keep ``mac_ready`` off the beat-assembly load.

The slice's 6,651 registers need 19 scan chains of at most 350 flops, so the
slice has 20 chains (332 or 333 flops after the scan swap) in place of the
planned 12, and the top's scan ports grow to 20 per slice plus its own 12.
The top was also elaborated at 6 and 7 slices, which gave the port split 3
and 3, and 4 and 3 (design review R5).

Not run here: placement and later stages, which are recorded in the slice
and top run records.
