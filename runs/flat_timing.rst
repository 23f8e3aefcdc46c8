Flat timing in both modes
=========================

The flat timing check (``make check-flat_timing``) links the finished netlists of
the top and the tile, reads the top's extraction and each tile's own, and judges
every seam on setup at SS and hold at FF. It now does so in ``shift`` as well as in
``func``, each mode with its own constraints, and it reports the worst setup and
hold of the whole flat design in each mode. These whole-design figures are not
gates, since sign-off judges each level. The seam verdicts, the skew and the
insertion remain the gates. The run below (flat-timing-1) was made on the current
build of both levels, whose seam, skew and insertion figures equal those of the
run record "Top sign-off".

Each mode links the design again, which deletes the constraints and parasitics of
the mode before, and the check fails if a clock is left after linking. ``shift``
is timed first and ``func`` last, so that the clock arrivals are taken in
``func``. As a check of that reset, each mode was also timed alone, by a copy of
the check that links one mode only, and every figure of both modes came out the
same to 0.1 ps.

False negative slack of the whole design
----------------------------------------

Before the change the check printed a worst slack for the whole design that
sign-off on the tile's views had not shown::

  worst slack max -313.57
  worst slack min -274.33

The worst setup path ran from ``u_a_feeder.row0_parity[5]$_DFF_P_`` to the port
``scan_out[11]``, and the capture edge carried no clock latency::

  889.0  889.0   clock clk (rise edge)
    0.0  889.0   clock network delay (propagated)
  -27.0  862.0   clock uncertainty
 -445.0  417.0   output external delay
                -313.6   slack (VIOLATED)

The constraints count port delays from the mean clock arrival at the registers
(``at_mean_arrival``, sourced from the sign-off command), which is taken from the
tree only once the tree is declared built. The check read the constraints without
that, so every port delay counted from an ideal clock at 0 ps instead of from a
register near the mean, whose late arrival is about 390 ps at SS. The fault was in
the check, not in the design. The check now declares the tree built, as the layout
stages do, and reads the constraints after the parasitics, as sign-off does. Seam
paths run from register to register and their figures did not change.

Unread clock sinks
------------------

The skew and insertion are read from the arrival of ``clk`` at every sink at SS.
A sink whose arrival could not be read was skipped, and the check failed only when
none could be read. Its pattern also took the timer's mark for a missing arrival
(``---``) as a number, which would have stopped the script with an error. Every
register of ``clk`` is now a sink, whatever its edge, with the memories' clock
pins, and each must show a rising ``clk`` arrival. The check prints the sinks
found and read, and fails on any difference.

The bad input was a copy of the tile netlist in which the clock leaf buffer
``clkbuf_leaf_3__02867_`` (BUFx12f_ASAP7_75t_L, 39 accumulator registers) was
changed into INVx11_ASAP7_75t_L, given to the check as ``FLAT_TILE_NETLIST``. The
39 registers of each tile are then clocked by the falling edge. The check before
the change passed on it, with the 312 registers left out of the skew::

  flat_timing: clk skew 82.9 ps over 36303 sinks (limit 100), insertion 398.0 ps at 22200 tile flops (limit 595)
  flat_timing: PASS worst seam setup 180.1 ps at SS, hold 25.6 ps at FF, skew 82.9 ps, tile insertion 398.0 ps

The new check fails on it. Every seam met in both modes, so the count is what
failed it::

  flat_timing: clk sinks found 36615, read 36303
  flat_timing: 312 clk sinks have no rising clk arrival at SS, the first u_tile_0_0/g_row[0].g_col[2].u_cell.sum[12]$_DFF_P_/CLK
  flat_timing: FAIL worst seam setup 180.1 ps at SS, hold 25.6 ps at FF, skew 82.9 ps, tile insertion 398.0 ps

Damaged copies of the tile extraction did not leave a sink unread. With the
resistor to one clock pin removed, or made negative, the timer warned and still
gave the pin an arrival. A value that it cannot parse (``nan``) stops the timer
while it reads the extraction, and make reports ``flat_timing: FAIL, no verdict``.

Figures
-------

==============================  ==============================  ==============================
figure (flat-timing-1)          func                            shift
==============================  ==============================  ==============================
worst seam setup at SS          +180.1 ps, tile (0,0) into      +8,968.0 ps, feeders into
                                the top                         tile (0,0)
worst seam hold at FF           +25.6 ps, tile (1,0) into       +25.6 ps, tile (1,0) into
                                the top                         the top
whole design, setup at SS       +20.4 ps, ``scan_in[7]`` to a   +593.3 ps, the bound of the
                                scan input in tile (1,0)        parity test crossing
whole design, hold at FF        +11.7 ps, a scan hop between    +11.7 ps, the same path
                                two B stage registers
top-signoff-2, setup / hold     +17.1 / +10.9 ps                +597.4 / +10.9 ps
==============================  ==============================  ==============================

Every seam meets in both modes, and no flat path is negative in either. In
``func`` the scan inputs keep their checks, so the scan hops are held to 889 ps
there as well, and each seam's worst hold is the same in both modes. The flat
setup of ``func`` is 3.3 ps above sign-off's. Its worst path starts at an input
port, whose delay counts from the register nearest the mean clock arrival, and the
flat mean counts the tile flops as well. Sign-off's own worst path was not read
here. In the table below, "before" is the check of commit 8f5db7d on the same
build.

=============================  =========================  =========================
figure                         before                     after (flat-timing-1)
=============================  =========================  =========================
modes timed                    func                       func and shift
whole design setup, func, SS   -313.6 ps                  +20.4 ps
whole design hold, func, FF    -274.3 ps                  +11.7 ps
clk sinks found / read         not counted                36,615 / 36,615
worst seam setup / hold        +180.1 / +25.6 ps          +180.1 / +25.6 ps
skew / tile insertion          82.9 / 398.0 ps            82.9 / 398.0 ps
wall time, four threads        21 s                       33 to 37 s
=============================  =========================  =========================

The check took 33 to 37 s of wall time for both modes in three runs with
``CHECK_THREADS`` = 4, and 3.5 GB of memory at its peak.

Not checked
-----------

Skew and insertion are measured in ``func`` only, since the tree is the same in
``shift`` and the limits are those of the functional clock. The typical corner is
not timed. The parasitics are the flow's own extraction of each level, not a fresh
one as in sign-off. The memories have typical timing only, so their paths are
estimates. Of the drivers, 916 have no parasitics. All of them were found to have
no load (unused carry outputs of full adders, unused read data of the sum
memories, and spare buffers), but this was looked at once and is not part of the
check. The reset between modes was compared with single-mode runs once and is not
repeated on every run.
