Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading of the plan added the cases S1 to S3,
and the reading of the plan's section on release 1.1 (the area recovery of the
top's outline) added V1 to V3.
Each row gives the failing case, its severity, the fix taken into the
specification or the reason for none, and the bench run or flow run that covers
it. Bench runs are named as in the bench's README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - medium
     - A ring read of a register in the ``clk`` domain cannot be answered in time,
       because the ring has no back-pressure and the crossing takes about 20 ns.
       The address and data of such an access would be a multi-bit crossing.
     - Every register that the ring reads or writes is in ``ring_clk``. Only
       single-bit levels cross.
     - bench ``ring``; the crossings check of sign-off
   * - R2
     - high
     - A toggle handshake between the domains repeats or drops an access after a
       reset of one side, depending on the number of earlier accesses.
     - No access crosses. The status clear is a four-phase handshake that idles
       low, and a reset of either side returns it to idle.
     - bench ``reset_core`` and ``reset_ring``
   * - R3
     - high
     - The load of tile n + 1 overwrites the exponents and flags that the
       rounder of tile n still needs, so every tile after the first is scaled
       wrongly.
     - Two banks of exponents and flags; tile n uses bank n mod 2.
     - bench ``exponents``
   * - R4
     - medium
     - A ``rst_n`` pulse of eight hop cycles can fall between two ``ring_clk``
       edges, so nothing in the ring domain sees it.
     - Minimum reset lengths of 48 ``clk`` cycles and 16 ``ring_clk`` cycles;
       dropped flits are not counted.
     - bench ``reset_min``
   * - R5
     - medium
     - An enable write, or a ring reset, inside a tile's products reaches a
       tile's ``clk`` logic mid-tile and drains a partial sum with no status.
     - Configuration is taken at the first product of a tile; hop registers are
       never behind an enable; the enables reset to on.
     - bench ``ring`` (enable change mid-tile) and ``reset_ring``
   * - R6
     - low
     - Registers behind a closed clock gate get no edge during a synchronous
       reset and leave reset with old values.
     - Each gate is open while its domain's reset is asserted.
     - bench ``reset_core`` and ``reset_min`` from random start states; the
       four-state simulation (no control output unknown after reset). That
       simulation treats an unknown gate enable as a clock edge, so it still passes
       with the reset taken out of a gate's enable; the bench runs are the
       stronger cover.
   * - R7
     - low
     - At ``TILE_ROWS`` = 7 a k of A needs 3.5 beats, and a beat count from the
       element count is wrong at 6 and misplaces TLAST at 7.
     - A beats per k = ceil(``TILE_ROWS``/2), unused lanes ignored: 448, 512
       and 512 beats a tile at 6, 7 and 8.
     - ``make bench-rows`` at 6 and 7
   * - R8
     - medium
     - Every fakeram input has a 50 ps hold check, and with the macros' clocks
       balanced to their registers about 2,220 inputs need hold buffers.
     - Macro clock pins are taken off the macro tree and clocked about 60 ps
       ahead of their registers.
     - run records "Top clock tree, routing and first whole sign-off" (each
       memory is clocked 41 to 73 ps ahead of the mean of its registers at SS)
       and "Top hold buffers" (in the clean build of ``a9ac666``, 33 of the
       1,006 hold buffers after the tree and 135 of the 2,300 in the finished
       top serve memory inputs). Hold is met at every corner in sign-off (run
       record "Clean build").
   * - R9
     - low
     - The B hop between tile rows is 108 um, not 60 um, and the drain and scan
       hops between edge registers are short on hold.
     - Seam budgets per direction; each tile gives its edge hops about 35 ps of
       hold margin.
     - the project's flat timing check on both levels' final netlists and
       extraction: every seam meets, the worst at +163.0 ps setup (SS) and
       +31.8 ps hold (FF)
   * - R10
     - low
     - Four consecutive columns lie in two drain lanes, so a rounder reading one
       element a lane a cycle cannot fill a beat each cycle.
     - Sum lanes follow the drain lanes; the rounder has two lanes and sends a
       beat every second cycle.
     - bench ``workload`` (``FIGURE tile_cycles``) and the beat order check of
       every run
   * - R11
     - low
     - The plan's units need 25,000 to 30,000 cells at the top, not 16,000.
     - The plan carries about 26,000; adders and normalizer are cut to the sum's
       range; the first synthesis corrects the figure.
     - run record "First synthesis": 46,044 cells at the top
   * - R12
     - none
     - Outputs timed from an ideal clock at the port could not meet their
       budget with 550 ps of insertion.
     - Not a fault: port budgets count from the mean clock arrival at the
       registers.
     - sign-off timing in ``func``: port budgets and the clocks check of the
       routed top pass (port skew 17.8 ps at SS against 44.5 ps)
   * - S1
     - high
     - With ``res_tready`` held low after tile n's products, the load of tile
       n + 2 writes the bank that the rounder of tile n still reads, and tile n
       is scaled with the wrong exponents.
     - The load of tile n waits until bank n mod 2 is free, that is until the
       rounder has read the last element of tile n - 2. No cost without
       back-pressure.
     - bench ``backpressure``: a 6,000-cycle stall at the first result beat of
       a tile while the next two tiles are offered
   * - S2
     - medium
     - The results of a disabled tile were not defined, and a recombiner that
       counts valid slots would misplace the results of the tiles east of it.
     - A disabled tile drains all its slots as valid zeros, so its results are
       +0, or the default NaN for a special row or column.
     - bench ``enables`` (masks FD and 7E)
   * - S3
     - medium
     - The control bits mark the first product of each weight, not of a result
       tile, so a tile that samples its enable on ``first`` can switch on in the
       middle of a tile.
     - The enable is taken at the first product that follows a cycle with no
       valid product; the products of a tile are contiguous, so that is the
       tile's first product. No pin is added.
     - bench ``enables`` and ``ring`` (enable writes inside a tile's
       products)
   * - V1
     - high
     - The 90 ps skew target of release 1.1 fails inside the plan's own windows:
       a memory clock pin 60 ps before the mean and a port register 30 ps after
       it already make 90 ps, and any spread among the 14 memory clocks goes
       over. Release 1.0's 99.8 ps was 60 ps of deliberate lead plus 39.8 ps of
       the rest, and the tile's tree is frozen.
     - The 90 ps is split: memory clock pins 55 to 65 ps before the mean flop
       arrival, no flop more than 25 ps after it (specification, section Clock
       tree of the top). A changed lead is read again for hold at every memory
       input at FF.
     - the flat timing check on the finished top of release 1.1, which judges
       the skew, the memory leads and the latest flop, reports the arrivals of
       the top's flops, the port registers, the tile flops and the memory clock
       pins at SS and FF, and judges hold into every memory input at FF (run
       records "Floorplan study of release 1.1" and "Release run")
   * - V2
     - low
     - The plan said both that the M7 bands stay and that they move. A band moved
       in x would put a chip bus laid in a 1.0 band onto tracks that the top now
       uses, on all 32 engines.
     - The bands keep their x positions and widths and are only cut to the new
       height; the integration notes say so.
     - a comparison of the M7 obstructions and supply pins of the 1.0 and 1.1
       LEFs in the run record "Release run"
   * - V3
     - risk
     - Arrangement B puts 18 mW of memory power (the eight sum memories and both
       A slices) into about 115 x 84 um; the drop was not computed.
     - The drop of the chosen arrangement is run before it is finished.
     - sign-off's drop check on arrangement B's finished layout in the working
       build before the release run (1.10% on VDD and 1.42% on VSS, against 2.0%),
       and again in the release run (run records "Floorplan study of release
       1.1" and "Release run")
   * - W1
     - high
     - ``make signoff`` from a fresh clone rebuilds release 1.1's top and would
       compare it byte for byte with the release GDS, which is not in the
       checkout; a GDS header also carries the date it was written, so the
       comparison either cannot run or fails on equal shapes.
     - The rebuilt start is compared with committed fingerprints of release
       1.1's top and tile, per cell and per layer and without dates, and the
       change stops when they differ.
     - the start check in ``make signoff`` from a fresh clone (run record
       "Release run", section Release 1.2), and once on a start with one M2 box
       moved by 1 nm, where it fails (run record "Start check of the metal-only
       change")
   * - W2
     - high
     - Spare gates connected on the routed database and routed incrementally
       let the router move neighbouring nets and clock trunks whatever their
       wire type, so M7 wiring near the node changes, more masks change than
       planned, and a moved trunk can push a memory clock lead out of its 55 to
       65 ps window.
     - The changed nets are routed in a session of their own in which every
       other net is held as fixed special wiring, and their wires are spliced
       into the patched layout.
     - sign-off's frozen check of release 1.2 (base layers, placement, ports,
       pins, pin order, outline, clock tree, M7 to M9 and V7 to V8), the masks
       changed and nets rerouted, and the flat timing check's memory leads and
       skew on the 1.2 layout held to 1.1's within 1 ps (run record "Metal-only
       change of release 1.2")
   * - W3
     - medium
     - With the new wiring in a few of the top's 735 DRC windows and a fifth of
       them drawn, one draw misses all of them about half the time, so a
       spacing error in the new wires can pass sign-off.
     - Further draws with other seeds run until every window that holds changed
       wiring has been judged.
     - the DRC draws on the 1.2 GDS, with the windows of the changed wiring
       listed against the draws that judged them: three of four judged, window
       15, 10 reached by none of 27 draws, open, with the project's window check
       standing in (run record "Metal-only change of release 1.2")
   * - W4
     - medium
     - Copying the changed fan-in cone from the resynthesized netlist brings the
       whole response multiplexer of bits 8 and 1, built from AOI22, NAND3 and
       other cells that no spare group holds.
     - The patch is written by hand against 1.1's netlist: a decode of address
       0x4 from the node's registered access address, qualified by the access
       strobe and ORed into response bits 8 and 1, on the gates of one spare
       group; equivalence proves it against the resynthesized netlist.
     - sign-off's equivalence and RTL checks of release 1.2, and its figures
       cells added, removed, resized and moved, all 0 (run record "Metal-only
       change of release 1.2")
   * - W5
     - none
     - If an access to an unmapped address set a status bit, a read of 0x4 in
       1.2 would return the revision and still raise it.
     - Not a fault: no status bit is raised by an access to an unmapped address
       (interface, section Register ring), and the patch does not touch STATUS.
     - the 1.2 testbench's revision tests, which read STATUS after their
       accesses

Release 1.3, the 1.2 GHz grade
------------------------------

The plan's section on the 1.2 GHz grade was read in the same way before its layout
work started, and gave the cases X1 to X5. Release-1.3 is the release build of the
grade from a fresh clone of commit ``c73188f``, whose layouts equal those of the
working build grade-1 (run records "Release run" and "Closing the 1.2 GHz
grade").

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - X1
     - high
     - The comparison of abstracts that judged release 1.1 looks only at the gaps
       between the M7 obstructions and at the wide supply shapes, by x. It passed
       1.0 against 1.1 although the outline, the operand and result pins and
       ``scan_en`` had moved. The top's pins were placed by a placer inside regions
       wider than their groups (the 259 result pins span 24.8 um and sit about
       29 um above the end of their region), so a resynthesized grade can land
       ``res_tdata`` a few tracks away, pass, and break the chip's routes to all
       32 engines.
     - Every pin of the grade's top is placed one by one from release 1.2's pin
       order (name, layer and track), and the floorplan stops on a pin that the
       order leaves without a place. The drop-in check compares the size, every
       pin with its rectangles, the shapes of both supply nets and the pin order
       files, besides the M7 bands.
     - ``make check-dropin`` on the abstracts of release 1.2 and the grade, which
       ``make signoff`` runs: PASS in release-1.3 (the same size, 587 signal pins,
       46 VDD and 43 VSS shapes, 587 pin order rows, 11 free M7 bands). ``make
       check-dropin-fault`` passes release 1.2 against itself and fails on a copy
       with ``res_tdata[100]`` moved by one M4 track, naming that pin.
   * - X2
     - medium
     - Release 1.0's tile outline holds 2,161.7 um2 at 60%, and the floorplan
       derives the outline from the synthesized area to within about 0.2%, while
       the floorplan check allows 0.8%. A tile synthesized at 833 ps and 1%
       larger (2,183 um2) gets 315 rows and a new height, or starts at 60.6% in
       1.0's outline and fails the check. Above +1.6% the core gains a width
       step, and the array grows 1.7 um where the top's width leaves about
       0.8 um.
     - The grade's tile starts from release 1.0's synthesized tile netlist
       (release 1.2 left the tile's RTL as it was) at exactly 60% in 1.0's
       outline, and 833 ps is closed by placement, sizing, SLVT and the clock
       tree. A tile RTL change, if one is needed, is floorplanned again at 60%
       and grows in height only, into the strip above the array.
     - the grade's tile in release-1.3, floorplanned at 60.0% in 43.848 x
       85.320 um and closed with no RTL change (``make grade-floorplan-checks``);
       the pin offset check on the grade's top in ``make grade-checks``: 0 over
       1,242 nets.
   * - X3
     - medium
     - Patches are applied to a copy in the build folder and the bench runs from
       that copy, while the lock compares committed files only. A further RTL
       patch (for example a registered ``res_tready`` with a skid buffer) can
       carry a bench hunk that quiets the backpressure or protocol run, and the
       lock still passes.
     - The grade's bench is the locked bench with release 1.2's locked patch and
       exactly one changed line, the expected REVISION value. make stops when the
       copy's bench, model or cases differ from that in any other line, or when a
       further RTL patch names a file outside ``rtl/``. No further RTL patch was
       needed.
     - ``make grade-source-fault``, in which the bench guard stopped make on a
       planted bench line (the backpressure run's slowest tile taking every
       result beat at once) and the patch guard stopped it on the same hunk in a
       further RTL patch before any patch was applied; the lock check in CI
   * - X4
     - medium
     - The start check holds only release 1.1's two GDS files. The rebuilt 1.2 is
       judged only against 1.1 and its own goals, and no hand-off view of either
       release is compared with anything, while the abstract's band cutting, the
       view scripts and the flat timing check (with the 889 ps constraints and
       the 90, 595 and 25 ps limits written in) serve the grade as well. An
       edit made for the grade can change what 1.1 or 1.2 ships and still pass.
     - The grade's changes go into files of its own or into settings that the
       released rules do not read: a copy of the flow in the grade's build
       folder, its own constraints and configurations, and the flat check's
       settings taken from the environment with the releases' values as
       defaults. ``make signoff`` compares the rebuilt 1.2 GDS with a committed
       fingerprint and every hand-off view of 1.1 and 1.2 with committed
       date-free hashes.
     - ``make release-guards`` in ``make signoff``: in release-1.3 the 1.2
       GDS matches its fingerprint and the 22 views of each release their
       hashes, and ``make release-guards-fault`` sees each comparison fail on
       its altered copy (run record "Guards of releases 1.1 and 1.2"). The flat
       check with its defaults printed on release 1.2 what it printed before
       (run record "Release 1.2 at 833 ps").
   * - X5
     - low
     - A single cap of 193 mW on the engine's power lets the top's own logic grow
       by about a third, since the memories scale with the clock to 107.2 mW and
       no lever moves them, so their 5% of margin passes to the rest. At TT the
       leakage of SLVT cells (about 5 nW for an SLVT inverter against 0.5 nW) is
       too small for the figure to hold SLVT back at all.
     - The limits stand on the parts that the levers change: at most 7.57 mW a
       tile, 19.6 mW for the top's own logic and 187.4 mW for the engine. The cap
       of 32% holds SLVT back, and each level's SLVT count and its leakage at SS
       and 100 C are reported.
     - sign-off's power figure at both levels and ``make check-power_share``
       (the own logic's share of sign-off's power report), in release-1.3: a
       tile 7.252 mW, the top's own logic 18.8 mW, the engine 181.8 mW
       (estimates). The share check fails on release 1.2's report with the own logic's
       limit set to 17.0 mW (``make check-power_share-fault``). ``make
       grade-slvt-report`` in release-1.3: SLVT 5.5% of the tile's cells and 3.9% of
       the top's, leakage at SS 165.35 uW in the tile and 478.55 uW in the top's
       own cells (run record "Closing the 1.2 GHz grade").

Release 1.4, power recovery
---------------------------

The plan's section on release 1.4 was read in the same way before its layout work
started, and gave the cases Y1 to Y5. Lp-1 is the working build of release 1.4 at
commit ``096bf00``, from which both levels were signed off (run record "Power recovery
of release 1.4"); trial-1.4 is the build from a fresh clone of commit ``4902261``
(run record "Release run", section Release 1.4, trial run).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Y1
     - high
     - The plan took releases 1.1 and 1.2 out of ``make signoff``, against the
       requirement that it rebuild every level, the ECO included. The checks it
       kept read that chain: the drop-in check reads release 1.2's abstract and
       DEF, and the tops' synthesis reads release 1.1's tile views, so from a
       fresh clone they could neither run nor rebuild that chain unasked.
     - ``make signoff`` builds release 1.1's tile, then runs the chain of releases
       1.1 and 1.2, the grade and release 1.4 side by side, then the release
       guards and the checks of the grade and of release 1.4. The drop-in check
       of release 1.4 names release 1.2's abstract and DEF as prerequisites, and
       the top's synthesis release 1.1's tile view. The grade's GDS and its 22
       views join the fingerprints and view hashes.
     - ``make release-guards``: 5 of 5 comparisons pass on releases 1.1 to 1.3,
       and ``make release-guards-fault`` sees the grade's GDS and view checks
       fail on their altered copies (run record "Guards of releases 1.1 and
       1.2", section Release 1.3), and passed 5 of 5 in trial-1.4. In trial-1.4
       ``make signoff`` rebuilt the seven levels from a fresh clone in 2 hours 32
       minutes, but three top sign-offs ran side by side and the kernel killed
       those of ``gemm`` and ``gemm_lp`` for want of memory; commit ``d2f5361``
       makes the sign-offs take turns, and that ``make signoff`` has not been
       run or timed. This case stays open.
   * - Y2
     - medium
     - Rounded power limits would fail a design that meets exactly 10% less logic
       power with release 1.2's accesses, and the memories' figure moves with the
       placement of their read nets.
     - The limits come from the unrounded figures: the engine at most 164.92 mW,
       the own logic at most 17.465 mW, tiles and own logic together at most
       64.405 mW. The memories are reported, not bounded.
     - sign-off's power figure at both levels in lp-1 and ``make lp-checks``
       (``check-power_share-lp`` and ``check-logic_power``); the logic check
       fails on release 1.2's reports at 64.405 mW and passes them at 71.562 mW
       (``make check-logic_power-fault``).
   * - Y3
     - medium
     - The bench writes no files and is locked, and a register without a reset
       starts at a value that follows its name and scope, so a renamed register
       would make traces differ with no fault.
     - ``tests/trace`` instantiates the unchanged bench, writes every output of
       ``gemm`` on both edges of both clocks, and is built for release 1.2's copy
       and release 1.4's with the same options and zero start values.
     - ``make trace-compare``: 12 of 12 bench runs equal but for the REVISION
       answers; ``make trace-compare-fault`` fails on ``ring_out_valid`` delayed
       by one cycle. Both also run in CI.
   * - Y4
     - medium
     - Sign-off's mutants are drawn over all of the RTL, so they say nothing of a
       new enable.
     - The two data holds of ``lp/rtl/10_operand_hold.patch`` each have a fault
       in ``signoff/gemm_lp.toml`` that forces them low, which must fail the
       bench, and ``make lp-holds-forced-high`` forces both high, which must give
       release 1.2's traces. The clock gates that synthesis adds sit on the
       RTL's own enables and are proved by sign-off's equivalence check.
     - the faults check of ``gemm_lp`` in lp-1 and in trial-1.4, and ``make
       lp-holds-forced-high`` (12 of 12 bench runs equal to release 1.2's).
   * - Y5
     - medium
     - Release 1.2's top met +4.2 ps, and the whole design 0.0 ps, on the scan
       inputs into tile column 0 on their 445 ps in ``func``, and a re-placed top
       could start short.
     - The class is reported from placement on by ``make lp-scan-class``. Its
       causes were taken in the layout: the eight nets are routed on M5 and M6,
       and the tile's hold buffers between a scan input and its chain's first
       register are trimmed to 5 ps of hold at FF, since the top's wire gives
       column 0 the hold that the tile pads for the hop between tiles.
     - ``make lp-scan-class`` on lp-1 and lp-2 (run record "Power recovery of
       release 1.4", section Scan inputs into tile column 0) and sign-off's
       timing of ``gemm_lp`` in trial-1.4, where the class is the top's worst
       setup path at +28.5 ps (release 1.2: +4.2 ps).
