==============================================
Run 001: first synthesis and the lane count
==============================================

Synthesis at the slow corner (1.08 V, 125 C) of the RTL at commit 30cc955,
with registers kept one to one and units kept as modules for counting
(``make synth``, ``scripts/cell_count.py``). The counts include the seven
SRAM macros as one cell each.

=======  ========  ======  ========  ============
LANES    cells     flops   buf/inv   area (um2)
=======  ========  ======  ========  ============
3        85,965    17,109  15,126    1,503,083
4        101,787   20,923  18,341    1,803,691
5        121,129   24,631  22,452    2,128,760
=======  ========  ======  ========  ============

By unit at four lanes:

==============  =======  ======  ==========
unit            cells    flops   area (um2)
==============  =======  ======  ==========
lanes (4)       41,294   9,052   770,487
sequencer       13,709   2,519   224,380
model unit      14,000   2,489   233,627
reciprocal      8,428    1,050   124,630
C/N0            8,427    1,086   121,379
intake          4,063    1,093   79,181
result          2,147    555     40,532
register file   1,038    330     23,063
crossing        3,885    1,058   77,409
wrappers        2,580    1,268   72,938
top level       2,216    423     36,064
==============  =======  ======  ==========

The plan estimated 31,000 cells and 9,000 flops. Every lane count comes out
near three times that. The lanes are 41% of the cells. The rest is the shared
units, the sequencer's staging of the next records (1,408 flops), and flops
that the kit only offers with a reset (49 um2 each). A lane costs about
15,600 cells, so the lane count moves the size by 15% a step and no count in
the accepted range comes near 31,000.

Decision
========

``LANES`` stays 4. Three lanes are the nearest to 31,000 cells, but they
serve only 96 channels, and the block is the chip's only prefilter bank for
all 128 channels (the specification's channel target is 128). Three lanes
would cut the function and still leave the block 2.8 times the estimate.
The size miss stands as an open item in ``signoff/pending``, and the
specification's size section carries these counts.
