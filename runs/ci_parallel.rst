CI with its groups side by side
===============================

The clean-clone CI run on dad0af6 took 43.5 minutes with its 21 steps one after another, 22.3 of them in the timing step (``signoff run --only slack,electrical,constrained,exceptions,sdc``).
``make ci`` now runs the steps as a make graph in four lanes of one step at a time (commit edee91a): sources on 4 threads (model, cases, lint, xprop, then function with ``-j 4``), the flow on 8 (synthesis, placement, tree, routing, then timing with ``-j 6``), and side lanes of 2 and 1 threads for the checks that read the flow's results.
A step runs once the steps whose results it reads have passed, and a step that could not run or left no result counts as failed.

Run
---

The run was made in a clean clone of commit c2700c4 with HOME unset (``.ci/run`` then makes an empty one), while the closing ``make signoff`` of the same commit ran beside it on the same 15 cores, so every time below is longer than the CI would take alone.

.. list-table::
   :header-rows: 1

   * - step
     - ended after (s)
   * - model, cases, lint, xprop
     - 13
   * - synth
     - 50
   * - equiv
     - 112
   * - place
     - 158
   * - cts and global route
     - 290
   * - route (to GDS)
     - 420
   * - final-layout
     - 492
   * - early, scan, function, neighbour, equiv-routed
     - 804 to 866
   * - timing
     - 1,853
   * - views (with the check against the timing step's folder)
     - 2,123

The whole run took 35.4 minutes and ended ``21 passed, 1 failed``.
The timing step took 1,433 s here against 1,338 s alone on dad0af6, and it sets the length of the run: routing ends after 7 minutes, timing takes 22 to 24, and the views check, which needs the timing step's folder, takes 4.5 more.
Alone, the run would take about 29 minutes by those figures; a run without the closing run beside it was not made.

The failing step was ``insertion``, which still judged the tree's DEF by the placement estimate against 380 ps (clk 397.2 ps by the estimate), while the tree is now aimed by that estimate past the cap and trimmed to 375 ps on routed parasitics (runs/clock_tree_second.rst).
The step now checks the routed DEF and SPEF at 375 ps (commit cedbba1); run on the same clone it passed (clk up to 371.4 ps, cfg_clk up to 356.9 ps) in 160 s, beside route-drc and final-slack in the side lane of 1.

Not checked
-----------

- No full CI run was made after cedbba1; the one changed step was run alone in the clone.
