Spare cells
===========

Spare gates were added to both levels for later metal-only ECOs, inserted by the
placement stage of each level right after global placement, and both levels were
built again from placement to GDS and views. The tile's stages from placement on
ran in 52 s on four threads. The top followed from synthesis, since the tile's
slow Liberty changed, and its stages ran in about 3 minutes. Sign-off's
``placement``, ``structure``, ``equiv``, ``rtl``, ``routing``, ``antenna``,
``slack``, ``electrical``, ``ir`` and ``grid`` checks were run on both finished
layouts. No whole sign-off was run, so ``lock``, the function checks, ``power``,
``drc``, ``lvs``, ``clocks``, ``levels`` and ``record`` were not judged here.

Placement
---------

Each level's placement log states its grid and its census, with the distance
taken on the global placement::

  spare grid: 14.256 x 14.040 um, 3 x 6 grid cells, 18 of them with room for a group
  spare cells: 18 groups, 162 gates and 18 tie cells, largest register distance 13.9 um
  spare grid: 27.540 x 27.540 um, 13 x 9 grid cells, 75 of them with room for a group
  spare cells: 75 groups, 675 gates and 75 tie cells, largest register distance 29.2 um

Repair leaves the groups whole. It reports the tie nets as kept whole under
dont_touch, with up to 17 loads each. On the finished layouts the floorplan checks
find every group whole, tied and open::

  spare cells: 18 groups, 162 gates (0.95% of 17049 cells) and 18 tie cells, largest register distance 13.8 um
  pass  spare cells: 75 groups, 675 gates (1.04% of 64957 own cells) and 75 tie cells, largest register distance 27.3 um

The first line is from ``make tile-final-checks``, which also finds all 180 of the
tile's spare cells under dont_touch. The second is from the top's floorplan checks
run by hand on the finished DEF, where "channels free of cells" fails as it must,
since fill and the row channel's clock buffers stand there after the clock tree.
``make top-checks`` on the placed top passes all 17 checks.

Scan enable slew at the top
---------------------------

The first sign-off of the rebuilt top failed one check::

  FAIL  electrical   11 of 13 items passed, 395 s
        fail slew/func/SS: 43 pins over; worst u_b_feeder.column_data[1]$_DFF_P_/SE 0.3617 ns (at most 0.32)
        fail slew/shift/SS: 43 pins over; worst u_b_feeder.column_data[1]$_DFF_P_/SE 0.3617 ns (at most 0.32)

The 43 pins hang on one net of the scan enable tree, driven by a BUFx2 with 42
loads. Placement had left a BUFx8 there, and the repair on global routes sized it
down. The constraints hold ``scan_en`` constant in both modes, so none of the
flow's repairs sees the slew on that tree, and the earlier build passed only
because its tree kept larger buffers. The top's ECO stage now lifts the case on
``scan_en`` while slew and load are repaired on the extracted wires. On this
layout that repair changed the tree alone (21 cells resized, 22 buffers added),
and the second sign-off passed every check that it ran. The tile has the same
exposure but passed with its tree as built, so its ECO stage was left unchanged.

Before and after
----------------

"Before" is the build of commit ``8f5db7d`` (rebuilt once more from a clean copy
of that commit with the same figures), with the sign-off figures of the run records
"Tile sign-off" and "Top sign-off". "After" is the build of commit ``08f0a8a``.
Slacks are at SS for setup and FF for hold, in ``func``.

=============================  ===========  ===========  ===========  ===========
figure                         tile before  tile after   top before   top after
=============================  ===========  ===========  ===========  ===========
flow's setup after finish      +39.0 ps     +25.3 ps     +9.4 ps      +4.6 ps
flow's hold after finish       +10.1 ps     +11.0 ps     +11.7 ps     +13.7 ps
sign-off setup                 +44.5 ps     +31.8 ps     +17.1 ps     +5.4 ps
sign-off hold                  +11.0 ps     +10.9 ps     +10.9 ps     +13.7 ps
placed cells (sign-off)        16,794       17,229       64,985       65,707
of them spare cells            0            180          0            750
hold buffers                   976          1,189        4,810        4,209
cell area (sign-off)           2,556 um2    2,582 um2    9,845 um2    9,932 um2
static drop, worst rail        0.47%        0.32%        1.41%        1.41%
router violations              0            0            0            0
=============================  ===========  ===========  ===========  ===========

The spares themselves take 13 um2 in the tile and 56 um2 in the top. The rest of
the change comes from placement moving around them: the tile's repairs added 213
hold buffers more, and both levels lost setup slack while still meeting it. In
``shift`` the top keeps +693.6 ps of setup at SS and the tile +1,572.9 ps.

The project's own checks pass on the finished layouts (``make checks``): SLVT
share 0.0% in the tile and 3.5% in the top with the spares counted apart, pin
offset 0, flat seam timing with worst setup +152.3 ps and hold +31.6 ps, skew 94.2
ps across the hierarchy against 100 ps, insertion 396.6 ps at the tile flops, and
scan shift through all chains. Skew across the hierarchy was 82.9 ps before and is
now near its limit.

Open
----

The whole sign-off of both levels has not been run on these layouts, so the top's
``levels`` check, which needs a whole run of the tile on its new GDS, and
``runs/signoff.csv``, which the ``record`` check compares and which still holds the
earlier setup slacks, wait for it. The placed pictures in ``doc/images`` were not
drawn again.
