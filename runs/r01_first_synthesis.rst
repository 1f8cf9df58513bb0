.. ============================================================================
.. r01_first_synthesis.rst  First synthesis and the carrier count
.. ============================================================================

r01 First synthesis and the carrier count
=========================================

The full RTL of commit 90ca581 was synthesized at the slow corner with the
project's synthesis script, once for each allowed ``CARRIERS`` value, with two
threads each and no scan.

========= ======= ============================= =============== ==============
CARRIERS  Cells   Logic (no buffers, ties, RAM) Area (um2)      Estimated WNS
========= ======= ============================= =============== ==============
4         41,748  40,654                        977,813         -1.12 ns
5         43,702  42,512                        1,010,711       -1.20 ns
6         45,468  44,305                        1,042,204       -1.09 ns
7         47,515  46,265                        1,076,072       -1.16 ns
8         49,002  47,517                        1,107,933       -1.25 ns
========= ======= ============================= =============== ==============

The WNS column is the synthesis report with ideal clocks and fan-out wires; the
same run's layout estimate gave +0.12 ns at six carriers. Four carriers are
nearest the planned 32,000 cells, so ``CARRIERS`` is 4. The estimate is missed by
30% even so, mainly by the twenty two-cycle multipliers.

The worst synthesized paths were the first stage of the shaper's EDGE
multipliers behind the symbol operand mux, the 24-bit NCO accumulator mapped
as a ripple adder, the combs of the CIC, and the first stage of the CFR window
products. They are judged again at placement (r02).
