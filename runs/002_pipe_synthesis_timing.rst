==============================================================================
Run 002: pipe synthesis timing
==============================================================================

At three lanes the pipe missed 678 ps by 135 ps in synthesis (run 001). The
paths were read from the synthesis estimate and fixed in the RTL before the
floorplan was drawn.

=====================================================  =========  =========
Path                                                   Before     After
=====================================================  =========  =========
Lane stage flag, block select, sum rows, tap select    -134.6 ps  met
into the result record
Dispatch start into the lane's block partial sums      -31.4 ps   +3.8 ps
(at 630 ps, created by the first fix)
Lane record select (86 loads) into the pseudo-header   -33.9 ps   +3.6 ps
sum (at 630 ps)
Ingress keep into the beat-sum tree, readout masks     -33.6 ps   met
into the tail sums (at 630 ps)
One's-complement adder built as a ripple chain         -2.6 ps    met
=====================================================  =========  =========

The lane now registers its next 16-byte block and its partial sums one cycle
ahead, the record select is split into seven register copies, and the word
sums are carry-save rows with end-around carry. The lane's latency stayed at
10 cycles. The whole pipe then met 678 ps with 71,506 cells and also met
630 ps. Old and new lanes and pipes were run side by side on the unit
testbenches with no difference at the outputs.
