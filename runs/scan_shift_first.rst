First scan shift run
====================

The scan shift check (``make scan-check``, commits 44ba110 and 5fb298c) was run on a netlist that the router wrote from the global-routed database of the flow at commit 7f70c35, because the final netlist does not exist yet.
The database and the chain report of the same flow run were copied to build/scan/ first.
The netlist has 84,402 instances and 21,983 scan flops in 16 chains.

.. code-block:: text

   make scan-check SCAN_NETLIST=build/scan/grt.v SCAN_CHAINS=build/scan/scan_chains.txt SCAN_DIR=build/scan/grt THREADS=4

The bench held ``scan_en`` at 1, both resets released and every other input at 0, and drove ``clk`` and ``cfg_clk`` from one 100 MHz clock.
It shifted 1,502 cycles (the longest chain plus 128) with a random pattern on every ``scan_in``, in four states from an unknown start and at zero delay.
The whole check took 5 s, of which 2 s were spent in the simulator on 4 threads.

Result
------

Every chain returned its pattern exactly, after as many cycles as it has flops.
The expected polarity was traced in the netlist from each ``scan_out`` back to its ``scan_in``.
Every scan flop inverts, and the inverters that the router's repair added (22 to 138 a chain) come in pairs, so a chain of 1,374 flops is true and the chain of 1,373 is inverted.
Chain 0 passes the lockup latch, which adds no cycle.
The traced chains are the ones in the chain report, flop by flop, and every scan flop of the netlist is on a chain.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inverters
     - expected polarity
     - measured
     - result
   * - 0
     - 1,374
     - 138
     - true
     - 1,374 true
     - pass
   * - 1
     - 1,374
     - 50
     - true
     - 1,374 true
     - pass
   * - 2
     - 1,374
     - 94
     - true
     - 1,374 true
     - pass
   * - 3
     - 1,374
     - 60
     - true
     - 1,374 true
     - pass
   * - 4
     - 1,374
     - 56
     - true
     - 1,374 true
     - pass
   * - 5
     - 1,374
     - 60
     - true
     - 1,374 true
     - pass
   * - 6
     - 1,374
     - 92
     - true
     - 1,374 true
     - pass
   * - 7
     - 1,374
     - 66
     - true
     - 1,374 true
     - pass
   * - 8
     - 1,374
     - 90
     - true
     - 1,374 true
     - pass
   * - 9
     - 1,374
     - 116
     - true
     - 1,374 true
     - pass
   * - 10
     - 1,374
     - 64
     - true
     - 1,374 true
     - pass
   * - 11
     - 1,374
     - 86
     - true
     - 1,374 true
     - pass
   * - 12
     - 1,374
     - 90
     - true
     - 1,374 true
     - pass
   * - 13
     - 1,374
     - 36
     - true
     - 1,374 true
     - pass
   * - 14
     - 1,374
     - 54
     - true
     - 1,374 true
     - pass
   * - 15
     - 1,373
     - 22
     - inverted
     - 1,373 inverted
     - pass

The same netlist also passed with pattern and simulator seeds 2 and 3.

Broken chains
-------------

Two copies of the netlist were changed in one pin each, and the check failed on both with a non-zero exit.

In the first, the SI pin of flop 701 of chain 5 (``array.column[2].unit.pe[1].element.slot[5].held[7]``) was moved to the QN net of flop 701 of chain 6.
The trace stops on the wrong head, and no latency of either polarity matches in simulation:

.. code-block:: text

       5   1374         84        0  unknown   none (70 of 128 bits differ from cycle 1375)  FAIL
   chain 5 reaches port scan_in[6]
   SCAN FAIL: 15 of 16 chains shift

In the second, the SE pin of flop 501 of chain 9 (``array.column[5].unit.pe[1].element.slot[0].held[7]``) was moved to a tie-low net.
The chain is still whole in the netlist, so only the simulation finds it.
The flop takes its functional input, and the pattern comes out 141 cycles early by that path:

.. code-block:: text

       9   1374        116        0  true      1233 true                                 FAIL
   chain 9: expected 1374 true, measured 1233 true
   SCAN FAIL: 15 of 16 chains shift

Runs that cannot finish
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - message
   * - no netlist (the default, build/hoc/final/hoc.v)
     - ``SCAN FAIL: no netlist at build/hoc/final/hoc.v``
   * - a netlist with a syntax error
     - ``SCAN FAIL: simulation exited with 1``
   * - ``SCAN_TIMEOUT_S=1``
     - ``SCAN FAIL: simulation stopped after the 1 s time-out``
   * - a simulator command that prints nothing
     - ``SCAN FAIL: simulation output not understood: 0 of 1502 samples, without the end line``

Each ended with exit 1 from the script and a failed make target.

Not checked
-----------

The simulation has zero delay, so it shows the chains' connections and the clock gates' test enable but no setup or hold, which the shift-mode timing at SS and FF covers.
In a zero-delay run a flop whose clock comes through fewer cells could pass a bit on within its own edge, and that would show as a short chain; none was seen.
Capture cycles (``scan_en`` low between shifts) and the final netlist were not run.
The chain report in the flow's reports folder was rewritten by a later flow run while this one was made, so a netlist must be checked against the report of its own run.
