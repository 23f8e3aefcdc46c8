Guards of releases 1.1 and 1.2
==============================

Releases 1.1 (``gemm`` and ``gemm_tile``) and 1.2 (``gemm_eco``) stay buildable
by make while the 1.2 GHz grade is added beside them, and the grade shares the
view scripts, the abstract's band cutting and the flat timing check with them.
The start check of the metal-only change holds only the GDS of 1.1 at both
levels (run record "Start check of the metal-only change"). ``make
release-guards`` holds the rest of what the two releases ship: the rebuilt GDS
of 1.2 against a committed fingerprint, and every hand-off view of 1.1 and 1.2
against committed hashes. It fails on any difference and on a missing or an
unlisted view.

Comparisons
-----------

==========================  ===============================  ==============================
comparison                  reference                        rebuilt files
==========================  ===============================  ==============================
top GDS of release 1.2      ``eco/gemm_1.2.fingerprint``     ``build/gemm_eco/6_final.gds``
22 hand-off views of 1.1    ``eco/handoff_1.1.hashes``       ``build/handoff_1.1``
22 hand-off views of 1.2    ``eco/handoff_1.2.hashes``       ``build/handoff``
top GDS of release 1.3      ``grade/gemm_1.3.fingerprint``   ``build/gemm_1200/6_final.gds``
22 hand-off views of 1.3    ``grade/handoff_1.3.hashes``     ``build/handoff_1.3``
==========================  ===============================  ==============================

The target depends on ``handoff`` and on ``handoff-1.1``, so it gathers both
hand-offs again before it compares them. ``handoff-1.1`` repeats the hand-off
recipe of release 1.1 (commit ``da9143e``) into ``build/handoff_1.1``: the top's
GDS, LEF, netlist, extraction for three corners, constraints of both modes,
timing views and pin order come from ``build/gemm``, and the tile's views and
the scan chains are those that 1.2 hands over as well. No view script has changed
since ``da9143e``. Every comparison runs even when an earlier one fails.

Hashes of the views
-------------------

``flow/view_hashes.py`` hashes each view of a folder by its kind. A GDS is hashed
by its fingerprint from ``flow/gds_fingerprint.py``, with layers by number so
that the kit's layer names do not enter. A text view is hashed byte for byte,
except that the writers' date lines and tool stamps in its header are left out.

=========  ==============================================  =============================================
kind       header                                          lines left out
=========  ==============================================  =============================================
LEF, DEF   leading comment lines                           stamp comments
Liberty    up to the first group inside ``library``        stamp comments, ``date``
SPEF       up to ``*NAME_MAP``, ``*PORTS`` or ``*D_NET``   ``*DATE``, ``*VERSION``
SDC        leading comment lines                           stamp comments
Verilog    leading comment lines                           stamp comments
CSV, text  leading comment lines                           stamp comments
=========  ==============================================  =============================================

A stamp comment is a comment line that opens with "generated-by", "generated
by", "created by" or "written by" (``# generated-by: ...`` in LEF, SDC and
Liberty, ``# Created by write_sdc`` in SDC). The layout tool of this build
writes an empty ``*DATE`` and no Liberty date, so the 24 lines left out in each
hand-off are the empty ``*DATE`` lines and tool stamps. The rules also cover the
date lines that other writers put in the same places. A header line that still
holds a date or a clock time after these rules stops the script with exit 2, so
a new stamp is never hashed silently. A view of a kind without a rule, an
unparsed line of a hash file and a missing folder exit 2 as well.

Tried on copies: a SPEF with another ``*DATE``
and ``*VERSION``, a Liberty view with an added ``date`` line and another tool
stamp, a LEF with another stamp, an SDC with a dated ``Created by`` line and a
netlist with a synthesis header matched the originals. A changed design name in
a SPEF header, a changed capacitance, a missing view and an unlisted view each
failed, and a dated line that no rule covers stopped the script with exit 2.

References
----------

The fingerprint of 1.2 was written from the GDS of the release run's build
(``/var/cache/gemm-release12``, run record "Release run"), which ran ``make
signoff`` from a fresh clone of ``f825f94`` in an empty build folder and its
release runs and ``make handoff`` at ``9b9f3ec``. The working build's
``build/gemm_eco/6_final.gds`` is the same file (sha256 ``7f3183510df7...``, 136,351,078
bytes). The hashes of 1.2 were written from that build's hand-off folder.

The hashes of 1.1 were written from ``build/handoff_1.1``, made by ``make
handoff-1.1`` in the working build, whose GDS of both levels matches the
fingerprints of 1.1. The views that release 1.1 handed over were not at hand, so
these hashes rest on the rebuild.

Only view steps ran in the working build. Under content stamps ``make -n``
lists every stage behind a stamp, since it cannot know that the stamp stays
unchanged, so the targets ran with ``-o`` on ``tile-final``, ``top-final``,
``eco-final``, the finished databases and extractions of ``gemm`` and
``gemm_eco`` and the tile's timing views. ``make -n`` then listed only the
stamps of the timing views and constraints, their sessions and the copies. The
stamp of 1.1's timing views held the same hash as its inputs, so those views
stayed. The constraints of 1.1 (``gemm_func.sdc``, ``gemm_shift.sdc``) were made
for the first time, in 10.6 s. The working build held no timing views or
constraints of 1.2, so ``make handoff`` made them in ``build/gemm_eco`` with the
release's scripts (37.6 s in all), and every one of the 22 views matched the
release run's hand-off.

The two hand-offs share 12 views: the tile's nine, the scan chains and the
constraints of both modes. The other 10 differ, namely the top's GDS, LEF,
netlist, three Liberty views, three extractions and pin order.

Run
---

In the working build, with the options above and ``HANDOFF_DIR`` set to a scratch
folder::

  make THREADS=4 TOP_THREADS=4 HANDOFF_DIR=build/release_guards/handoff release-guards

  gds_fingerprint: PASS, build/gemm_eco/6_final.gds matches eco/gemm_1.2.fingerprint: 280 cells, 3820 layers by cell (36.4 s)
  view_hashes: PASS, build/handoff_1.1 matches eco/handoff_1.1.hashes: 22 views, 24 stamp lines removed (39.7 s)
  view_hashes: PASS, build/release_guards/handoff matches eco/handoff_1.2.hashes: 22 views, 24 stamp lines removed (39.9 s)
  release-guards: PASS, release 1.2's GDS and the hand-off views of 1.1 and 1.2 as released (117 s)

The target took 129 s of wall time with a peak of 715 MiB, of which the copies
of both hand-offs took 12 s, while other jobs ran on the machine. The three comparisons run one after another, and each is led by the read of a
top GDS (the GDS of 1.2 is read twice, as the release's layout and as a view).

Faults
------

``make release-guards-fault`` moves the lowest M2 box of the cell ``gemm`` in a
copy of the 1.2 GDS by 1 nm, and alters one view of each hand-off in a scratch
folder whose other views are links to the originals. It passes only when each
comparison exits 1 with exactly the altered cell and layer, or the altered view,
listed::

  gds_fingerprint: moved the box (82.152,0.414;100.026,0.432) um of cell gemm on M2 (20/0) by 0.001 um in x, written to build/release_guards/fault/6_final.gds
  view_hashes: line 6179 of build/handoff_1.1/gemm_slow.lib, 'capacitance : 2.4359;' now 'capacitance : 2.4350;', written to build/release_guards/fault/handoff_1.1/gemm_slow.lib
  view_hashes: line 18 of build/release_guards/handoff/gemm.lef, 'RECT  245.296 174.652 245.336 189.012 ;' now 'RECT  245.297 174.652 245.336 189.012 ;', written to build/release_guards/fault/handoff_1.2/gemm.lef
  gds_fingerprint: cell gemm, M2 (20/0): 254695 534465c4dcc5, now 254695 e5b62f1c0b3a
  gds_fingerprint: FAIL, build/release_guards/fault/6_final.gds differs from eco/gemm_1.2.fingerprint in 1 cells (layers 1, placements 0), cells only in the fingerprint 0, only in the GDS 0 (34.3 s)
  release-guards-fault: PASS, the 1.2 GDS check failed on the moved box alone
  view_hashes: gemm_slow.lib: liberty, 40148 lines, 1 removed, bd49220d363e, now liberty, 40148 lines, 1 removed, 91e00c76dbf4
  view_hashes: FAIL, build/release_guards/fault/handoff_1.1 differs from eco/handoff_1.1.hashes in 1 of 22 views, missing 0, not listed 0 (38.9 s)
  release-guards-fault: PASS, the 1.1 view check failed on the altered view alone
  view_hashes: gemm.lef: lef, 4855 lines, 1 removed, fa2fb8082706, now lef, 4855 lines, 1 removed, 56d6e0a2d281
  view_hashes: FAIL, build/release_guards/fault/handoff_1.2 differs from eco/handoff_1.2.hashes in 1 of 22 views, missing 0, not listed 0 (53.1 s)
  release-guards-fault: PASS, the 1.2 view check failed on the altered view alone

It took 155 s. With the view fault replaced by a plain copy, the two view
comparisons passed and the target failed, as it must::

  release-guards-fault: FAIL, the 1.1 view check gave exit 0 and 0 listed differences on the altered view

A copy of the 1.2 hand-off without ``gemm_fast.spef`` failed the comparison
with that view named as missing.

Release 1.3
-----------

The 1.2 GHz grade (``gemm_tile_1200`` and ``gemm_1200``) is held like release
1.2. Its top GDS is compared to ``grade/gemm_1.3.fingerprint``, and the 22 views
that ``make handoff-1.3`` gathers into ``build/handoff_1.3`` to
``grade/handoff_1.3.hashes``. Both targets also depend on ``grade-final`` and
``handoff-1.3`` now, and the verdict of ``release-guards`` counts its five
comparisons.

Both references were written from the build of the release run of 1.3
(``/var/cache/gemm-release13``, run record "Release run", section "Release
1.3"), which ran ``make signoff`` from a fresh clone of ``c73188f`` in an empty
build folder. Each file notes its source in its header::

  flow/gds_fingerprint.py write /var/cache/gemm-release13/gemm_1200/6_final.gds grade/gemm_1.3.fingerprint --note ...
  flow/view_hashes.py write /var/cache/gemm-release13/handoff_1.3 grade/handoff_1.3.hashes --note ...

  gds_fingerprint: /var/cache/gemm-release13/gemm_1200/6_final.gds, 136783672 bytes, 292 cells, read in 7.3 s, fingerprint in 20.0 s, grade/gemm_1.3.fingerprint 364436 bytes
  view_hashes: 22 views of /var/cache/gemm-release13/handoff_1.3, 24 stamp lines removed, written to grade/handoff_1.3.hashes (25.6 s)

The working build's ``build/gemm_1200/6_final.gds`` is the same file as the
release build's (sha256 ``180a7b9ed5f1...``, 136,783,672 bytes). The working
build held no ``build/handoff_1.3``, so the recipe of ``handoff-1.3`` gathered
its views into a scratch folder, with ``grade-final`` held back so that only the
copies and the pin order ran (1 s)::

  make -o grade-final GRADE_HANDOFF=/tmp/h4/working/handoff_1.3 handoff-1.3

Every one of those 22 views equals the release build's byte for byte. None of
them has the hash of a view of release 1.2.

Comparisons of 1.3
~~~~~~~~~~~~~~~~~~

``make release-guards`` was not run, because its prerequisites visit every stage
of all levels. The five comparisons of its recipe ran one after another with the
scripts on the working build, with 1.2's hand-off from
``build/release_guards/handoff`` as above and 1.3's from the scratch folder::

  gds_fingerprint: PASS, build/gemm_eco/6_final.gds matches eco/gemm_1.2.fingerprint: 280 cells, 3820 layers by cell (23.5 s)
  view_hashes: PASS, build/handoff_1.1 matches eco/handoff_1.1.hashes: 22 views, 24 stamp lines removed (29.9 s)
  view_hashes: PASS, build/release_guards/handoff matches eco/handoff_1.2.hashes: 22 views, 24 stamp lines removed (23.4 s)
  gds_fingerprint: PASS, build/gemm_1200/6_final.gds matches grade/gemm_1.3.fingerprint: 292 cells, 4046 layers by cell (25.0 s)
  view_hashes: PASS, /tmp/h4/working/handoff_1.3 matches grade/handoff_1.3.hashes: 22 views, 24 stamp lines removed (21.9 s)

They took 125 s with a peak of 715 MiB, while other jobs ran on the machine.

Faults of 1.3
~~~~~~~~~~~~~

``release-guards-fault`` also moves the lowest M2 box of the grade's top by 1 nm
and alters the tile's abstract (``gemm_tile.lef``) of 1.3's hand-off. The
altered copies of both GDS files are now named by release (``gemm_1.2.gds``,
``gemm_1.3.gds``). The two faults of 1.3 were first made and compared by hand in
``/tmp/h4/fault``, whose other 21 views are links to the scratch hand-off::

  flow/gds_fingerprint.py fault build/gemm_1200/6_final.gds /tmp/h4/fault/gemm_1.3.gds
  flow/view_hashes.py fault /tmp/h4/working/handoff_1.3/gemm_tile.lef /tmp/h4/fault/handoff_1.3/gemm_tile.lef
  flow/gds_fingerprint.py compare grade/gemm_1.3.fingerprint /tmp/h4/fault/gemm_1.3.gds
  flow/view_hashes.py compare grade/handoff_1.3.hashes /tmp/h4/fault/handoff_1.3

  gds_fingerprint: moved the box (123.336,0.036;141.21,0.054) um of cell gemm on M2 (20/0) by 0.001 um in x, written to /tmp/h4/fault/gemm_1.3.gds
  view_hashes: line 18 of /tmp/h4/working/handoff_1.3/gemm_tile.lef, 'RECT  0 49.776 0.084 49.8 ;' now 'RECT  0 49.777 0.084 49.8 ;', written to /tmp/h4/fault/handoff_1.3/gemm_tile.lef
  gds_fingerprint: cell gemm, M2 (20/0): 253532 eb00c4f153e6, now 253532 8d2eae5a53a9
  gds_fingerprint: FAIL, /tmp/h4/fault/gemm_1.3.gds differs from grade/gemm_1.3.fingerprint in 1 cells (layers 1, placements 0), cells only in the fingerprint 0, only in the GDS 0 (20.3 s)
  view_hashes: gemm_tile.lef: lef, 3605 lines, 1 removed, 491816fa1864, now lef, 3605 lines, 1 removed, 1bb7fe24ed9f
  view_hashes: FAIL, /tmp/h4/fault/handoff_1.3 differs from grade/handoff_1.3.hashes in 1 of 22 views, missing 0, not listed 0 (30.8 s)

Both exited 1 with exactly the altered cell and layer, or the altered view,
listed. The target's own recipe then ran with its prerequisites held back and its
folders moved to scratch, and it passed on all five faults in 151 s::

  make -o handoff -o handoff-1.1 -o grade-final -o handoff-1.3 RELEASE_GUARDS_DIR=/tmp/h4/guards \
    HANDOFF_DIR=build/release_guards/handoff GRADE_HANDOFF=/tmp/h4/working/handoff_1.3 release-guards-fault

  release-guards-fault: PASS, the 1.2 GDS check failed on the moved box alone
  release-guards-fault: PASS, the 1.3 GDS check failed on the moved box alone
  release-guards-fault: PASS, the 1.1 view check failed on the altered view alone
  release-guards-fault: PASS, the 1.2 view check failed on the altered view alone
  release-guards-fault: PASS, the 1.3 view check failed on the altered view alone

No unaltered copy of 1.3 went through the target. Its comparisons exit 0
(above), and the verdict needs exit 1, as the unaltered 1.1 view showed.

``make -n release-guards release-guards-fault`` exits 0 in the working build and
lists both recipes after the stages behind the stamps. Note that ``make -n``
expands the stamp recipes and so rewrites the command file beside each stamp with
the thread counts of the call; the grade's 19 files that it changed were put back
from a copy.

Not checked
-----------

A clean-clone ``make signoff`` that runs these targets was not run, and both
targets ran with ``-o``, so make did not visit the stages behind the layouts.
The hashes of 1.1 rest on a rebuild of 1.1 and not on the views that it handed
over. A GDS view carries the blind spots of the fingerprint (net and instance
names, text sizes, the GDS header). A date written in the body of a view, away
from its header, would change its hash, and none was seen. The pin order files
name the LEF and DEF they were read from, so moving the hand-off's source folder
changes their hashes.

For release 1.3, neither target ran with its prerequisites, and
``build/handoff_1.3`` was not made in the working build. In an empty build folder
``make -n`` of either target stops with no rule for
``build/gemm_tile/scan_chains.txt``, which the tile's placement script writes
beside its database. It stopped there before this change as well.
