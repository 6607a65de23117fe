======================
PFB integration notes
======================

These notes are for the chip's top level. They cover the block's outline,
pins, supplies, clocks and resets, and the assumptions that its sign-off makes
about the level above it. Port functions are in ``doc/interface.rst``.

Outline and pins
================

The block is an L. Its bounding box is 1.3 times as wide as it is tall, and
the notch at the top right (35% of the width, 40% of the height) is left for
the correlator bank. The die is 2794.08 x 2150.82 um with a notch of
977.76 x 861.84 um. The abstract LEF carries the L as its outline with the
notch obstructed on every layer.

=====================================  ==================  ===============
pins                                   edge                layers
=====================================  ==================  ===============
``meas_*``                             notch bottom edge   Metal3 / Metal4
``aid_*``                              notch west edge     Metal3 / Metal4
``res_*``, ``clk``, ``rst_n``          bottom edge         Metal3 / Metal4
``reg_*``, ``bist_*``, ``scan_*``,     left edge           Metal3 / Metal4
``test_mode``, ``cfg_clk``,
``cfg_rst_n``
=====================================  ==================  ===============

Signals use Metal1 to Metal5 inside the block. TopMetal2 is free over the
whole block for the top level.

Supplies and IR drop
====================

The block's supply pins are its TopMetal1 straps, which run north to south,
4 um wide, with VDD and VSS alternating every 50 um, so each net's straps lie
100 um apart. The standard-cell rows
hang from them by via stacks on every Metal1 rail. Metal5 stripes cross the
SRAMs' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on
VSS) and join the TopMetal1 straps above them.

The block's static IR drop target is 2.5% of the supply on each rail, at its
supply pins. Since the block has one level, this is its own share; the
chip's grid adds its own drop on top (review item R15). The block's sign-off
assumes that the top level feeds each TopMetal1 strap where a TopMetal2 strap
of the same net crosses it, with TopMetal2 straps running east to west at a
pitch of 200 um per net. It does not assume a feed along the whole length of
the straps.

Clocks and resets
=================

``clk`` (147.312 MHz) and ``cfg_clk`` (50 MHz) are asynchronous. Port budgets
count from the mean clock arrival at the port registers, so the top level
should balance the clock at the block's clock pin against the block's own
insertion delay, which its timing views give. ``rst_n`` and ``cfg_rst_n`` are
asserted asynchronously and released through synchronizers inside the block.
In scan, ``test_mode`` bypasses those synchronizers.

Hand-off views
==============

The Makefile builds the GDS, the abstract LEF, Liberty timing views for the
slow and fast corners (each written in a session with only that corner
loaded), the final netlist, the SPEF of each corner and the SDC of each mode.
