The locked testbench at 0.8 ns
==============================

The grade is judged by the locked testbench (tb/ with the CLEAR and clock gating patches) run
with ``+period_ns=0.8`` on every run. On the grade's RTL, which is release 1.2's, nine of the
twelve runs pass and three fail, in the function runs of both levels::

   signoff run signoff/crc_tile_1g25.toml --only lock,design,bench
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   FAIL  bench        13 of 16 items passed
   fail run/test=apb,clear=traffic,seed=7,period_ns=0.8: MISMATCH cycle 83860: bench: no CLEAR
        capture edge counted an abort
   fail run/test=resets,part=alone,clear=resets,seed=11,period_ns=0.8: MISMATCH cycle 88660:
        port 2 CLEAR snapshot completed although rst_n fell 95 cycles into it
   fail run/test=resets,part=handshakes,seed=12,period_ns=0.8: MISMATCH cycle 3485: bench: the
        apply outlasts the reset sweep

Each failing check is a constant of the bench counted in clk cycles that stands for a time on
pclk, sized for 10 clk cycles a pclk cycle. At 0.8 ns there are 12.5, and the design's pclk
handshakes take 1.25 times as many clk cycles, as they should: on the same seeds the capture
edge moves from 33 to 42 or 43 clk cycles into the access, a CLEAR snapshot from 105 to 132
cycles, and the apply's APPLIED from 55 to 68 cycles after its write.

- ``test=resets part=handshakes``: the bench sweeps a reset over 65 clk cycles and stops when
  the configuration apply it measures takes longer. The apply read APPLIED 68 clk cycles
  (5.4 pclk cycles) after its write, within the interface's bound of 16 pclk cycles.
- ``test=resets part=alone clear=resets``: the bench requires ``pslverr`` from a CLEAR snapshot
  whose ``rst_n`` falls more than 30 clk cycles before ``pready``, which is 3 pclk cycles at
  1.0 GHz. In the failing trial the capture edge came 42 to 43 cycles into the access,
  ``rst_n`` fell at 95 and ``pready`` came at 132, so the reset followed the capture edge and
  the access completed normally, as the interface allows (guntur-crc interface, Where requests
  meet: ``rst_n`` during a snapshot). Its reading matched an edge of the access. The second
  mismatch, a reading of 1 where the bench expects 0 after the reset, comes from the bench's
  own delay: the read of the five copies first takes about 20 pclk cycles, so the snapshot
  started 291 clk cycles after ``rst_n`` rose, past the wake of about 320 cycles' traffic
  resuming, and it counted a frame end that the bench expected none of.
- ``test=apb clear=traffic``: the bench schedules each abort of the CLEAR phase 10 clk cycles
  after the pclk edge before the access, where the access began at 1.0 GHz. At 0.8 ns it
  begins 12 to 13 cycles later, so all 40 aborts land 2 to 3 cycles before the capture edge,
  and its coverage condition, a capture edge that counts an abort, fails on seeds 7, 17, 27
  and 37 alike. The readings match the bench's totals, but at 0.8 ns this run no longer sees
  a fault in the abort counted at the capture edge: an RTL copy that drops it fails seed 7 at
  1.0 GHz with 83 mismatches and shows only the coverage message at 0.8 ns.

The bench may not be changed, so the three runs stay in and stand in signoff/pending as misses
of the grade. The grade's own testbench patch (eco/speed_grade_tb.patch, applied after the
locked ones) adds three phases that check the same rules with their pclk times converted at
the stated period, ceil(n x 10 ns / period) clk cycles, on runs that pass:

=====================  =========  ==========================================================
Plusargs               Run        Checks
=====================  =========  ==========================================================
``+grade=traffic``     seed 2     CLEAR snapshots under the peak workload with aborts timed
                                  from the access's first cycle, -2 to +2 cycles of the
                                  measured capture edge; at least one capture edge with ends
                                  and one with an abort; the readings against the totals
``+grade=apply``       seed 5     ``rst_n`` and ``presetn`` in each clk cycle of a
                                  configuration apply, over 6.5 pclk cycles (82 clk cycles at
                                  0.8 ns)
``+grade=resets``      seed 6     ``rst_n`` and ``presetn`` in each step of a CLEAR snapshot,
                                  timed from the access: ``pslverr`` before the capture edge, a
                                  completed access matching an edge before the fall, and 0
                                  from a snapshot 5 pclk cycles after ``rst_n`` when nothing
                                  was counted since
=====================  =========  ==========================================================

Each phase was seen to fail on a bad input, on a Verilator build of the bench with sign-off's
flags: ``+grade=traffic`` with an RTL copy that drops the abort at the capture edge (67
mismatches) and with the aborts moved 3 cycles early; ``+grade=resets`` with ``snapshot_error``
tied to 0 (27 mismatches) and with the hold register loading in reset; ``+grade=apply`` with
``copy_valid_q`` not cleared by ``rst_n`` (4,848 mismatches) and with the sweep cut to 65
cycles. With the phases, all twelve runs pass at 1.0 ns (48.1 s of runs), and at 0.8 ns nine
pass and runs 7, 11 and 12 fail on the locked mismatches alone (63.7 s). Other clk-counted pclk
times in the locked bench (the 18-pclk apply deadline, the 30 and 10 cycle bounds of the
snapshot check, the wake windows of 200 and 80 cycles) pass at 0.8 ns and are stricter there
than the interface. No phase repeats the sweeps of plain snapshots in run 12, whose start
shifts by 2 to 3 cycles but still covers the access.
