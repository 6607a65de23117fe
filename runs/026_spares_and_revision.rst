=====================================================
Run 026: spare cells and the revision field, trial
=====================================================

Development runs of release 2.1 on the working tree between commits e706711
and the release commit, which holds every change named here. Release 2.1
adds spare cells and a metal-programmable revision field to the base
layers at release 2.0's function, clock, outline, macros, pins and power
goals (specification, "Spare cells" and "Revision field").

RTL change after release 2.0's freeze
=====================================

Release 2.0's RTL was frozen in run 022 (commit ca635a9). Release 2.1
changes it in one place, for the revision field alone:

- ``rtl/pfb_revision.sv`` (new): for each of eight bits a ``sg13g2_tiehi``
  and a ``sg13g2_tielo`` instance, the bit taken from one of them by the
  parameter ``VALUE``.
- ``rtl/pfb_regfile.sv``: ID reads ``{24'h504642, revision}``, with
  ``u_revision`` (``VALUE`` 0x01) in place of the constant ``BLOCK_ID``.
  ID still reads 0x50464201, as the interface specification and the locked
  cases have it; nothing at the ports changes.
- ``tb/cells_lockstep.sv`` gains behavioural tie cells for the idle
  lockstep, and synthesis keeps both cells of each pair (``tools/``).

The synthesized netlist of the changed RTL has 93,003 cells against release
2.0's 93,299 (85,649 logic cells, buffers and ties aside, against 85,992)
and the same 20,904 registers. The read logic takes each bit's net from its
tie cell (``u_regfile._0023_`` from bit 0's high cell, for instance), so
no constant is folded into it. Synthesis of the whole block starts again
from the changed sources, so cells outside the register file differ too:
the register file itself grew by 91 cells (its read multiplexer now takes
eight signals where it had constants), while the rest came out 387 cells
smaller (the lanes 275 fewer, the sequencer, model unit and reciprocal
40 to 50 each fewer, the top level 93 more). The placed netlist is proved equal to the RTL by
``make equivalence`` with the spares in it (EQUIVALENT, exit 0).

The reach of a spare
====================

The specification derives the reach from release 2.0's timing. The hand-off
netlist of release 2.0 (run 023's ``build/views``) with its slow-corner
parasitics and the functional constraints, read in OpenSTA, gives these
setup slacks at the D pins of the control units (one path per endpoint):

================  =========  ========  ========  ========  ========  ========
unit              endpoints  worst     1%        5%        10%       median
================  =========  ========  ========  ========  ========  ========
sequencer         2,550      0.392     0.572     0.862     1.377     3.233
intake            1,029      0.683     1.145     1.368     1.779     2.302
idle control      10         0.820     0.820     0.820     0.844     0.900
result port       556        0.648     0.682     0.904     0.988     1.707
register file     330        6.515     6.807     7.192     8.009     9.431
crossing          1,220      2.398     5.422     5.511     5.542     6.021
================  =========  ========  ========  ========  ========  ========

Of the ``clk`` endpoints of the sequencer, intake, idle control and result
port, 99.7% have 0.5 ns or more, 93.9% 1.0 ns or more and 86.2% 1.5 ns or
more. The kit's slow Liberty tables, with the nominal wire capacitance of
0.173 fF/um times 1.12, give the weakest spare (``a21oi_1``, 0.3 ns input
edge) 0.42 ns into 100 um of wire, 0.60 ns into 200 um and 0.77 ns into
300 um, with edges of 0.37, 0.60 and 0.84 ns. A spare 200 um away therefore
costs a changed path 0.8 to 0.9 ns with the old driver's longer wire, which
most control paths afford; the reach is 200 um, and half that over dense
control logic.

The layout
==========

``flow/spares.tcl`` runs in the placement step after global placement, scan
stitching, port buffering and electrical repair, and ahead of legal
placement. On this design it places the revision field at (403.20,
1523.34) um and 135 clusters: 78 on the lattice, 14 where the control logic
is dense, 43 more beside cells that were still out of reach (port buffers
at the core's edges, cells between the macros); 12 lattice points found no
free spot within 150 um and were left to those. That is 2,970 spare cells.
Three things came up on the way, each fixed in the flow:

- Electrical repair in the placement step removed four of the revision
  field's tie cells, reporting them as redundant because a neighbouring tie
  cell could serve their loads (the step's own lines are in tools/). The
  field's cells and nets are now dont_touch from the start of the placement
  step.
- A first lattice of 200 um pitch with a square layout left the corners of
  each square 200 um from every point, more than the placement's 190 um,
  and the coverage pass then added 87 clusters. The lattice with every other
  point of each row, offset row by row, reaches every point within its
  pitch, and gave 135 clusters in all.
- Port buffers stand at their pins when the clusters are placed, outside
  the rows, so the first coverage pass left them out and legal placement
  then put five ``meas_`` buffers 200 to 216 um from the nearest cluster.
  Cells outside the rows or in a keep-out now count at their nearest legal
  point.

The whole layout, from synthesis to the final database, took under three
minutes with eight threads. Slack of the layout flow's final report:
setup +0.118 ns (slow), hold +0.064 ns (fast), against +0.125 and +0.048
in run 023's sign-off.

First sign-off of the working tree
==================================

``make signoff THREADS=8`` on the working tree stopped twice before
sign-off and once in it, each on a real consequence of the spares:

- The views check counted the spares' open outputs and the revision
  field's unread tie outputs as unannotated drivers (2,573 of them) in both
  SPEF files. ``flow/check_views.tcl`` now counts outputs that drive no net
  or a net without loads apart (2,573, "outputs without loads") and fails
  on any other unannotated driver. Seen to fail: a copy of the slow SPEF
  without the net ``u_regfile._0023_`` (bit 0's read net) gave "pfb_slow.spef
  leaves 1 drivers unannotated", exit 1.
- The scan shift found 270 scan flops on no chain: the spare flops, which
  the specification keeps off the chains. ``scripts/scan_shift.py`` now
  counts flops named ``spare_`` apart ("270 spare flops off the chains")
  and still fails on any other flop off the chains; the floorplan and scan
  check holds each spare flop's inputs tied and output open.
- Sign-off's ``electrical`` check failed ``port_buffers`` on ``cfg_rst_n``:
  power recovery after the tree had taken out the port's buffer and joined
  the port to the reset synchronizer (release 2.0's tree step, on its other
  netlist, had left it). The placement step now sets each data port's net,
  between the port and its buffer, dont_touch (620 nets; the clock ports are
  the tree builder's). On a rebuild with that change, ``signoff run
  --only parasitics,electrical,slack`` passed 19 of 19 electrical items,
  setup +0.148 ns, hold +0.073 ns.

Every other check of that sign-off passed (28 in all), with SIGNOFF FAIL on
``electrical`` above and on ``record``, whose busy power (66.644 mW) lay
4% below release 2.0's recorded 69.387 mW; ``mutants`` passed with the
same three control survivors as run 023.

The spare check and its bad inputs
==================================

``scripts/check_spares.py`` passed on the placed and the final DEF:

::

    PASS spare clusters: 135 clusters of 22 cells, each with every kind in the specification's count
    PASS spare placement: 2970 spares fixed in the core, none in the notch or a macro's keep-out of 20 um
    PASS spare inputs tied: 4995 inputs on 675 tie-low cells of their clusters, at most 8 each; outputs open
    PASS spares off the clock trees: every spare flop's and clock gate's clock pin is tied low, so no spare is a sink
    PASS spare reach: 117776 logic cells within 200 um of a cluster, the furthest 190.8 um
    PASS spares as placed: all 2970 spares of placement's list in place, in the same cells
    PASS revision field: 16 tie cells fixed at (403.20, 1523.34), pairs side by side, value 0x01

Copies of the final DEF, each with one fault, all failed (exit 1):

============================================  ====================================================
fault                                         what failed
============================================  ====================================================
``spare_c010_nand2_1_0`` one site to the      spare placement (PLACED, not FIXED); spares as placed
right and PLACED                              (1 moved or resized)
``spare_c010_nand2_1_0`` as ``nand2_2``       spare clusters (c010: nand2_1 1/2, nand2_2 1/0);
                                              spares as placed
``spare_c010_sdfrbp_1_0/CLK`` on ``clk``      spare inputs tied; spares off the clock trees
cluster c020 removed                          spare reach (945 logic cells beyond 200 um); spares
                                              as placed (22 removed)
``spare_c011_inv_1_0/Y`` on a tie net         spare inputs tied (an output drives a net)
bit 0's read net on its low cell              revision field (the nets give 0x00, expected 0x01)
============================================  ====================================================

The floorplan and scan check failed on the copy with the spare flop's clock
on ``clk`` ("spare flops off the chains: 269 of 270").

Revision trial
==============

``make revision-trial`` (``REVISION_VALUE`` 0x03) on the final layout of
the working tree:

::

    revision: 0x01 -> 0x03, bits changed: 1, 2 nets to route
    revision: no cell moved or changed, 0 antenna violations
    PASS revision field: 16 tie cells fixed at (403.20, 1523.34), pairs side by side, value 0x03
    COMPARE PASS: 10 base layers identical; metal and via layers that differ: 10/0 7.184 um2,
      19/0 0.072 um2, 29/0 0.144 um2, 30/0 25.583 um2, 49/0 0.144 um2, 50/0 5.452 um2,
      66/0 0.144 um2, 67/0 61.453 um2

The router left 390 markers, the same count as the final layout's (the
pins' own 2 nm shorts at the notch's edge). The layers that differ are
Metal2 to Metal5 and Via1 to Via4: the router laid the two nets again and
moved some neighbouring wires, all in metal and via. Activ (1/0), GatPoly
(5/0), Cont (6/0), pSD (14/0), NWell (31/0) and the stream's five other
layers below Metal1 are identical, so a change of
the revision needs the metal and via masks only. The trial's netlist was
not simulated; the spare check read its value from the nets.
