Floorplan
=========

The LFE5U-85F has three multiplier rows (tile rows 10, 34 and 58, 52
MULT18X18D sites each) and four EBR rows (22, 46, 70 and 82, 52 DP16KD sites
each). The floorplan binds every lane's and unit's multipliers and most of
its EBRs to sites in these rows before placement, so the placer spreads only
the logic around them. ``flow/floorplan.py`` is run by nextpnr as its
pre-place script and prints how many cells it bound.

Lanes
-----

Each group of four lanes takes one multiplier row and the EBR row below it.
A lane's eight multipliers and six coefficient RAMs sit in the sites nearest
the centre of its slot. Lanes l and l + 2 share a rounder, so they take
neighbouring slots.

=====  =============  ========  ==========================================
Group  Lanes          MULT row  EBR row and slots, left to right
=====  =============  ========  ==========================================
0      0 to 3         10        22: lanes 0, 2, 1, 3
1      4 to 7         34        46: lanes 4, 6, spare, 5, 7
2      8 to 11        58        70: lanes 8, 10, 9, 11
=====  =============  ========  ==========================================

The middle slot of rows 34 and 46 (8 multiplier and 6 EBR sites) is kept for
the thirteenth lane. The script holds every multiplier and EBR that it does
not bind itself to a region outside that slot, so no unit grows into it, and
a lane 12 binds there when it is built. With it the image uses 151 of 156
multipliers.

Other units
-----------

=========================  ===========================================================
Unit                       Sites
=========================  ===========================================================
Engine core k              free multiplier sites of quarter k of row 58, EBRs in
                           quarter k of row 82
Output stages 0 and 1      free multiplier sites of row 10 from the left, next to the
                           output links
Input demodulator          free multiplier sites of row 10 after the output stages
Compensation unit          free multiplier sites of row 34 from the right, then its
                           last four in row 10
Everything else            placed by nextpnr outside the spare slot
=========================  ===========================================================

The links sit at their pins on the left edge, the SDRAM controller on the
right and the host link at the top. Their logic is not bound, because
nextpnr places it next to the I/O cells.

Reasons
-------

* Left to the placer, the engines' multipliers landed up to 70 rows from
  their logic (run 09), and the wires between them filled the vertical
  routing. With every unit's multipliers bound next to its logic the design
  routed on two seeds of four (run 11), where run 10 stopped at 1,208
  overused wires at best.
* Sites bound before placement are fixed for the static placer, so its RAM
  group has nothing left to spread and each lane keeps its RAMs beside its
  multipliers.
* The engines' EBRs stay in row 82. Splitting them over rows 82 and 70 was
  no better at equal router iterations (run 12).
