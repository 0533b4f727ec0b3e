Four-state simulation and the port divider
==========================================

The four-state check (``scripts/xprop_sim.py``, Icarus) passed on the RTL
before the port divider lost its reset (commit ec94cef), and its later runs
reported ``clk_out`` unknown only from 4 ms on. The check looked at the
outputs only when one of them changed, so an output that is unknown from the
start raised no event until another output moved. It now also samples every
output on each core clock edge (commit 455b496), and on the RTL of that
commit it failed at once::

  rtl: first unknown output: clk_out = x at 156.8 ns
  FAIL rtl clk_out: 26057 unknown
  FAIL four-state rtl: control outputs checked from the reset to 220 us

Without a reset a four-state simulator never resolves the two-flop Johnson
counter, so ``clk_out`` is unknown and the port domain never clocks. The
reset had been taken out because, in a simulation that starts from random
register values, the port reset can start low, never fall, and then clear the
port flops only on a ``clk_port`` edge while it is low. With the old reset to
00 the first divider edge after the release is a ``clk_out`` edge, one core
cycle before any ``clk_port`` edge, and the bench's reader took a stray byte
(``BENCH FAIL unexpected frame from channel -51, 8 bytes``, seed 2).

.. list-table::
   :header-rows: 1

   * - Divider reset
     - Front bench
     - Top-level bench
     - Four-state, 400 us
     - Random start states
   * - none (455b496)
     - 18 of 18
     - 5 of 5
     - fail
     - 20 of 20
   * - asynchronous to 00 by the core pad reset
     - 18 of 18
     - 5 of 5
     - pass
     - seed 2 fails
   * - asynchronous to 00 by ``rst_n``
     - 18 of 18
     - 5 of 5
     - pass
     - seed 2 fails
   * - asynchronous to 10 by the core pad reset
     - 18 of 18
     - 5 of 5
     - pass
     - 20 of 20, and 18 more on seeds 4 to 9
   * - synchronous to 10 by the core pad reset (7ba0b37)
     - 18 of 18
     - 5 of 5
     - pass
     - 20 of 20, and 18 more on seeds 4 to 9

The random starts are the sign-off bench binary run with
``+verilator+rand+reset+2`` at seeds 1 to 3 and with all ones, for every run
of the bench. From 10 the first edge after the release is a ``clk_port``
rising edge while the port is still in reset, three core cycles before the
reader's first ``clk_out`` edge. We took the synchronous form because the
kit has no plain flop with an asynchronous set. ``clk_out`` is now held high
during a pad reset, which the interface document states.
