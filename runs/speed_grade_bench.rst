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
pclk, sized for 10 clk cycles a pclk cycle. At 0.8 ns there are 12.5.

- ``test=resets part=handshakes``: the bench sweeps a reset over 65 clk cycles and stops when
  the configuration apply it measures takes longer. The apply is a pclk handshake and read
  APPLIED 28 to 68 clk cycles after its write, within the interface's bound of 16 pclk cycles
  (200 clk cycles).
- ``test=resets part=alone clear=resets``: the bench requires ``pslverr`` from a CLEAR snapshot
  whose ``rst_n`` falls more than 30 clk cycles before ``pready``, which is 3 pclk cycles at
  1.0 GHz. At 0.8 ns the clk side's capture edge comes 42 to 43 clk cycles into the access
  (the ``CASES`` line of the traffic run), so a reset 95 cycles into this access can follow
  the capture edge, and the interface lets such a snapshot complete normally (guntur-crc
  interface, Where requests meet: ``rst_n`` during a snapshot). The second mismatch of the
  run, a reading after the reset, follows from the bench's expectation of the first.
- ``test=apb clear=traffic``: a coverage condition of the traffic phase. With the capture edge
  42 to 43 clk cycles into each access, none of the 68 CLEAR snapshots of seed 7 took its
  capture edge on a word with an abort (64 did on words with ends), so the case that the run
  exists to cover did not occur. The run reports no other mismatch.

The bench may not be changed, so the three runs stay in and stand in signoff/pending as misses of
the grade.
