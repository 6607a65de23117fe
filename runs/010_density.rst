===========================================
Run 010: density rules on the filled layout
===========================================

The layout of run 006 (commit e3682bd, build r4) was filled with filler
cells only, and the kit's density rules had never run on it. We ran the
kit's density deck alone on that GDS (``run_drc.py --density_only``, four
threads) and then added a fill step to ``make gds``. The fill was judged on
copies of the r4 layout by ``signoff run signoff/pfb.toml --only drc,lvs``
with ``[decks] density = true``.

=====  ======================================================  ====================================
build  GDS                                                     judged by
=====  ======================================================  ====================================
r4     run 006, no fill                                        the kit's density deck alone
d1     a first fill, sparser on Metal2 to Metal5 and without   the deck alone, sign-off drc and lvs
       the clean-up of narrow corners
d2     ``make gds BUILD=build/d2 -o build/d2/final/pfb.odb``   sign-off drc and lvs
       with the fill of commit 07bd2b2
d3     the same with the fill of commit 04a3673, which thins   ``scripts/check_density.py``,
       the mesh in windows over the cap                        sign-off drc and lvs
=====  ======================================================  ====================================

The rules
=========

The deck takes the chip area from the prBoundary layer when the GDS has one,
and from the layout's bounding box otherwise. Each layer has a global
density range, and Activ and Metal1 to Metal5 also have a minimum and a
maximum in every 800 x 800 um window, stepped by 400 um.

=================  ===========  ==============
layer              global       800 um window
=================  ===========  ==============
Activ              35 to 55%    25 to 65%
GatPoly            15% min      n/a
Metal1 to Metal5   35 to 60%    25 to 75%
TopMetal1          25 to 70%    n/a
TopMetal2          25 to 70%    n/a
=================  ===========  ==============

Before the fill
===============

On the r4 GDS the deck ran for 19 minutes and broke 14 rules: AFil.g and
AFil.g2, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c. Part of the
shortfall was the area. The GDS had no prBoundary, so the deck measured
against the 6.01 mm2 bounding box, of which the empty notch is 0.84 mm2.

Fill method
===========

``flow/fill.py`` reads the streamed GDS (``pfb_stream.gds``) and the final
DEF, and writes ``pfb.gds``. It puts the die polygon on prBoundary, so that
the deck measures the 5.17 mm2 of the L. For each layer a mesh of square
cells is cut by the layer's keep-out, and what is left of each cell after an
opening to the minimum fill width becomes a fill shape on datatype 22 of
the design's top cell. Shapes of neighbouring cells stay a mesh gap apart,
and none is wider than a cell. A piece that narrows to less than the width
across a corner is replaced by its largest rectangle, and pairs of pieces
that come closer than the fill spacing are dropped.

=========  =======================  ==========================  ==============
layer      mesh (side, gap), um     keep-out                    open coverage
=========  =======================  ==========================  ==============
Activ      5.0, 0.6                 cells and macros + 1.1 um   80%
Metal1     5.0 x 3.36, gaps on the  Metal1 + 0.45 um, macros    81%
           rails
Metal2-4   5.0, 0.42                metal + 0.42 um, macros     85%
Metal5     4.5, 0.6                 Metal5 + 0.45 um            78%
TopMetal1  6.0, 4.0                 TopMetal1 + 3.0 um          36%
=========  =======================  ==========================  ==============

The open coverage is (side / (side + gap)) squared, the density that the
mesh gives where nothing is drawn. Activ fill can only go where there is no
cell, since no device layer may be drawn over a cell, so it lies in the core
margin, in the macro halos and in row gaps. The SRAM abstracts obstruct
Metal1 to Metal4, so those layers get no fill over the macros. Metal5 and
TopMetal1 are free over most of the die, so their meshes are sparser and
keep the global density well under its maximum. Fill stays at least 1 um
inside the die edge, and TopMetal1 fill 3 um, so that it keeps its spacing
to the correlator bank in the notch. TopMetal2 gets no fill, because it
belongs to the top level.

Fill takes about 8 minutes on one thread (read 10 s, Metal1 about 3 minutes,
Metal2 2 minutes). A width and space check on the fill shapes alone found
nothing under 1 um wide or closer than 0.42 um (3 um for TopMetal1) on
build d2.

Results
=======

Global densities, from the deck's table. The r4 column is against the
bounding box, the others against the L.

=========  ==========  ==========  =============  =========
layer      r4          r4 drawn,   d2 filled      rule
                       over the L
=========  ==========  ==========  =============  =========
Activ      29.13       33.89       37.65          35 to 55
GatPoly    19.55       22.73       22.73          15 min
Metal1     23.44       27.26       53.23          35 to 60
Metal2     10.63       12.36       45.76          35 to 60
Metal3     15.12       17.58       43.11          35 to 60
Metal4     12.91       15.02       51.26          35 to 60
Metal5      9.20       10.70       50.01          35 to 60
TopMetal1   6.72        7.81       36.69          25 to 70
TopMetal2   0.00        0.00       0.00           25 to 70
=========  ==========  ==========  =============  =========

Every global rule but TopMetal2's now passes. Sign-off's drc on d2 took
1620 s and its lvs 1178 s, and both main decks stayed clean. Its lines:

::

    PASS  lvs          11 of 11 items passed, 1178 s
    FAIL  drc          3 of 10 items passed, 1620 s
            fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (2000.00, 1600.00) in pfb, (2000.00, 1750.82) in pfb, (2394.08, 1200.00) in pfb and 1 more
            fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: [...]' at (2000.00, 1600.00) in pfb, (2000.00, 1750.82) in pfb, (2394.08, 1600.00) in pfb
            (M2Fil.h to M5Fil.h: the same three windows)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1397.04, 1075.41) in pfb

On d1, M3Fil.h and M5Fil.h also failed in the window (1600, 800)-(2400,
1600), which is 28% notch. Its L part held 34.7% of Metal3 and 33.8% of
Metal5 where 34.9% was needed. The denser meshes of d2 lift the whole window to
26.8% and 27.3% (counted on the d2 GDS with a KLayout script in the deck's
manner, notch as empty).

On d1 as well, sign-off's drc found no marker of the main deck (front end,
back end and wells) with the fill, in 1742 s against 1857 s for run 006, and
lvs passed in 1228 s.

What fails and why
==================

TopMetal2 (TM2.c, 0.00% against 25%). The specification leaves TopMetal2 to
the top level, and the abstract keeps it free over the whole block. Fill
there would take the top's layer, so the block leaves it empty. The rule is
a global one and can only be met on the chip, where the top's TopMetal2
grid and fill cover the block.

Windows over the notch (AFil.g2 and M1Fil.h to M5Fil.h). The deck counts the
part of a window that lies outside prBoundary as empty. Three windows lie
mostly over the notch, which the correlator bank fills at the top level:

=========================  ==============  ===========================
window (um)                share in the L  density needed in the L
=========================  ==============  ===========================
(1994, 1200)-(2794, 2000)  11%             225%
(1600, 1350)-(2400, 2150)  27%             93%
(1600, 1200)-(2400, 2000)  35%             71%
=========================  ==============  ===========================

No fill in the L can reach these, and the L is the specification's outline.
The density of their L part lies between 35% and 65% on every layer of
build d3 (see the next section for Metal4 in the first window). On the chip
these windows are measured with the correlator bank in the notch.

Activ in the window (1994, 800)-(2794, 1600) (AFil.g2, 22.1% of the window
against 25%). The window is 39% notch as well, so its L part needs 40.9%
Activ, where the cells there give 34% and the fill 2%. The L part holds
141,000 um2 of Activ and needs 160,000. Cells cover all of it but
13,000 um2, and filler cells (37% Activ over their outline) take more than
half of the rows. Activ fill may not go over a cell. What would lift it is in
the layout, not in the fill: the kit's decap cells carry about 50% Activ, so
decaps in place of about two thirds of the filler cells in that window would
close the gap. They keep the kit's Metal1 spacing only when placed before
detailed routing, so that needs a new route, and it was not tried.

No failure lies inside the kit's SRAM macros. The four covariance banks and
the noise bank carry 37% Activ and 37 to 47% of Metal1 to Metal4 inside
their outlines, and every window over them passes.

Density over the L
==================

Because the deck counts the notch as empty, it can neither pass nor fail the
L part of a window that crosses the notch. ``scripts/check_density.py``
measures what the deck cannot. It reads the filled GDS and the final DEF's
die, counts drawn and fill datatypes as the deck does (Activ with its mask
datatype, metals less their slits), and checks the global range of Activ,
GatPoly, Metal1 to Metal5 and TopMetal1 over the L. For Activ and Metal1 to
Metal5 it takes every 800 um window of the deck's grid, stepped by 400 um from
the lower left with a last row and column that end on the far edges, and
divides the shapes in the window by the window's area inside the L. That is
29 windows on this outline, since the one at (1994, 1351) lies wholly in the
notch. TopMetal2 is printed as top level and not judged. It also fails when
the GDS has a prBoundary other than the DEF's die, a drawn layer is missing
or an input can't be read. ``make check-density`` runs it, and ``make
signoff`` depends on that target. It takes about 2 minutes with four
processes. On the unfilled and the filled d2 GDS its global figures agree
with the deck's table above to the second decimal.

On the unfilled stream of d2 (``build/d2/final/pfb_stream.gds``) it fails,
as it must::

    density: Activ     global  33.89%, windows  28.06% to  36.61% (most at (400.00, 400.00)-(1200.00, 1200.00))  FAIL AFil.g 35%
    density: Metal2    global  12.36%, windows   3.85% to  21.31% (most at (1994.08, 0.00)-(2794.08, 800.00))  FAIL M2.j 35%, 29 windows
    density:   M2Fil.h 25%:  14.15% in (0.00, 0.00)-(800.00, 800.00), 100% of it in the L
    density: TopMetal1 global   7.81%  FAIL TM1.c 25%
    density: FAIL, 12 failures

On the filled d2 GDS it found one real fault::

    density: Metal4    global  51.26%, windows  33.96% to  75.49% (most at (1994.08, 1200.00)-(2794.08, 2000.00))  FAIL 1 windows
    density:   M4Fil.k 75%:  75.49% in (1994.08, 1200.00)-(2794.08, 2000.00), 11% of it in the L

The L part of that window is the strip under the notch, 800 um by 89 um.
Only 1.85% of it is drawn Metal4, so the fill covers it at close to the
mesh's open coverage of 85%, which is above the window maximum. In a whole
window routed metal dilutes that, but this strip holds almost none. The deck
missed it because it divides by the whole window.

The fill now gives each layer a cap, 5 points under its window maximum (70%
for the metals, 60% for Activ). After the mesh is cut, the fill measures every
window's L part, and where drawn shapes and fill exceed the cap it drops the
fill of one mesh cell in every m, with m chosen so that the share dropped
covers the excess. Only removing fill keeps the width and spacing of what
is left. On d3 one window was thinned::

    fill: Metal4    window (1994, 1200)-(2794, 2000) from 75.5% to 70.0% over its part in the L, fill dropped in one cell of 13

That took about 4,000 um2 of Metal4 fill out of the strip, so neighbouring
windows hardly change. The check then passes on the d3 GDS (``make check-density
BUILD=build/d3``)::

    density: PASS, 0 failures

=========  ============  =====================  =====================  ===========
layer      global, d3    window min, d3         window max, d2 / d3    rules
=========  ============  =====================  =====================  ===========
Activ      37.64         35.39                  42.78 / 42.76          35-55, 25-65
GatPoly    22.73         n/a                    n/a                    15 min
Metal1     53.23         50.95                  62.17 / 62.17          35-60, 25-75
Metal2     45.76         36.09                  64.80 / 64.80          35-60, 25-75
Metal3     43.11         32.33                  58.59 / 58.59          35-60, 25-75
Metal4     51.18         33.96                  75.49 / 70.00          35-60, 25-75
Metal5     50.01         30.91                  62.82 / 62.82          35-60, 25-75
TopMetal1  36.28         n/a                    n/a                    25-70
TopMetal2  0.00          n/a                    n/a                    top level
=========  ============  =====================  =====================  ===========

Sign-off's drc and lvs on d3 (``--only drc,lvs``, 23 minutes) gave the same
result as on d2. The main deck stayed clean, lvs passed, and only the known
density items stand open::

    PASS  lvs          11 of 11 items passed, 1051 s
    OPEN  drc          3 of 10 items passed, 1392 s
            fail rule/AFil.g2: 4 of '5.6. AFil.g2: [...]' at (2000.00, 1600.00) in pfb, (2000.00, 1750.82) in pfb, (2394.08, 1200.00) in pfb and 1 more
            fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: [...]' at (2000.00, 1600.00) in pfb, (2000.00, 1750.82) in pfb, (2394.08, 1600.00) in pfb
            (M2Fil.h to M5Fil.h: the same three windows)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1397.04, 1075.41) in pfb

The window minimums are the same on d2 and d3. Activ and TopMetal1 are
lower globally on d3 than on d2 (37.65% and 36.69%) because of the wider
edge margin of commit 7ad3062.

What was not checked
====================

The kit's extra rules, among them the fill's own width and spacing rules,
are left out as at a release of this size. Timing does not see the fill,
because the parasitics are extracted from the DEF, where the fill is not.
The committed fill keeps TopMetal1 and Activ further from the die edge than
the fill of build d2 (3 um and 1.1 um, against 1 um), after the GDS check of
``make views`` found TopMetal1 fill within 1.64 um of the notch on d2. That
change lowers the fill of TopMetal1 from 28.88% to 28.47% and that of Activ
from 3.77% to 3.75% (``flow/fill.py`` on the d2 stream). Build d3 carries
both that margin and the window cap, and the GDS check of ``make views``
(``flow/check_gds.py``, run alone) passes on it. The thinning only removes
fill, so the width and spacing of the fill were not checked again.
