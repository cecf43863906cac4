Capture path crossing classes out of context
============================================

``tb/unit/capture/timing.sh`` failed on ``capture_crossing`` although the unit
met its three clocks. On commit 1b43a73 every one of its eight crossing paths
was reported as not listed (``capture-crossing-1b43a73.txt``)::

   posedge capture_clk -> negedge array_clk: 1.32 ns  FAIL, not in the crossing table
     write_gray_TRELLIS_FF_Q_2 -> fall_first_TRELLIS_FF_Q
   capture timing: 0 passed, 1 failed

``timing_check.py`` looked each crossing up as a single pair of clock names
and took only the first and last cells of a row. The crossing table of the
clock and reset plan (section Crossings) lists several clocks in one cell and
names the converter clocks ``capture_clk[0]`` and ``capture_clk[1]``, so no row
gave a pair and nothing matched. The lookup also ignored the launch and
capture columns, so even with the clocks read correctly the "any" to "any"
synchronizer row would have taken every pair.

Fix
---

Commit db9400a reads the table with ``load_plan`` of
``scripts/timing_report.py``, the parser of the full-image timing report,
which also checks every crossing clock against the clock table. A unit clock
matches a plan net of the same name or, for a per-converter clock, every
indexed net of that name (``capture_clk`` matches ``capture_clk[0]`` and
``capture_clk[1]``). The registers at the two ends of each path are named with
``identities`` of ``flow/crossing_paths.py`` from the synthesized netlist (the
RTL names behind a flop's output and its source file), put under the unit's
instance path in the image (``converter_path[0].crossing`` for
``capture_crossing``) by ``timing.sh``. Each path takes the first class whose
clocks, launch and capture all match, as in the full-image report.

nextpnr reports only the worst path of each pair of clock edges. A worst path
that is within its own class but above the bound of another class on the same
clocks now fails, because the other class's paths on that pair are then not
known to be within their bound.

Figures
-------

``bash tb/unit/capture/timing.sh`` on commit db9400a, seed 1, nextpnr-ecp5
0.11.1 with ``--placer static``, Yosys 0.69 (``timing-db9400a.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Achieved
     - Result
   * - ``converter_training``
     - ``capture_clk``
     - 200 MHz
     - 201.13 MHz (slack 0.03 ns)
     - pass
   * - ``capture_crossing``
     - ``capture_clk``, ``array_clk``, ``array_clk_90``
     - 200, 133, 133 MHz
     - 345.78, 141.48, 639.39 MHz
     - pass
   * - ``element_front_end``
     - ``array_clk``
     - 133 MHz
     - 150.08 MHz
     - pass
   * - ``clock_supervisor``
     - ``array_clk``
     - 133 MHz
     - 248.82 MHz
     - pass

The crossings of ``capture_crossing`` are classed as follows:

.. list-table::
   :header-rows: 1

   * - Clock edges
     - Worst path
     - Class
     - Bound
   * - ``capture_clk`` rising to ``array_clk`` falling
     - 1.32 ns
     - capture write pointer
     - 1.58 ns
   * - ``capture_clk`` rising to ``array_clk_90`` rising, falling
     - 1.27, 1.18 ns
     - capture write pointer
     - 1.58 ns
   * - ``capture_clk`` rising to ``array_clk`` rising
     - 1.39 ns
     - synchronizer input
     - reported only
   * - ``array_clk`` rising to ``array_clk_90`` rising, falling
     - 1.41, 1.59 ns
     - quarter-phase hop
     - 2.50 ns
   * - ``array_clk_90`` to ``array_clk``, rising and falling
     - 0.94, 1.15 ns
     - quarter-phase hop
     - 2.50 ns

No unit is below its target, but ``converter_training`` meets 200 MHz by
0.03 ns on seed 1, the same figure as on commit 27d9292. No other seed was run.

Failing runs
------------

The check was run on the reports of the same run with three altered copies of
the clock and reset plan, kept in the build folder only
(``bad-plans-db9400a.txt``). Each failed with status 1:

- the capture write pointer row removed: its three write pointer paths fail
  as not listed
- the capture write pointer bound lowered to 1.30 ns: the 1.32 ns path fails
  its bound, and the 1.39 ns synchronizer path on the rising edges fails
  because it hides the write pointer paths of that pair
- ``array_clk_90`` renamed throughout: the clock fails as not in the clock
  plan, and its six crossings as not listed

A missing netlist file stops the check with "cannot read the inputs" and
status 1.

Not checked
-----------

Only the worst path of each pair of clock edges is seen out of context. The
other paths of a pair are held to their bounds only through the rule above,
and a path that no class lists is found only when it is the worst of its
pair. The full-image crossing check traces every path and was not run on this
commit. The instance path of each unit is
typed into ``timing.sh`` and is not compared with the RTL.
