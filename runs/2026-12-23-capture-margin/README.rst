Capture clock margin of the converter training engines
======================================================

Seed 1 missed capture clock 0 on two switching netlists (145.79 MHz on d441cd1,
145.33 MHz on 02aea6b, against 150.01 MHz) in converter A's training engine,
while the engine alone reaches 213.68 MHz out of context against 200 MHz. The
release 1.1 run of 72d435b met the clock on all four seeds, at 157.21 to 174.52
MHz. The netlist of that run is the one of 5f69824 (same synthesized JSON,
byte for byte), and seed 1 placed and routed again on this machine gave the
same 169.72 and 173.01 MHz.

Cause
-----

On every seed of the release run and on both capture clocks the worst path
ends in a register of the engine's state machine (the ``case (state)`` block
of ``converter_training``), mostly from a one-hot state flop through eight or
nine LUTs (``flow/domain_paths.py``, registers named by their source line):

.. code-block:: none

   seed 4  capture_clk[0]  6.36 ns  157.21 MHz  9 LUT  span 8x2   state flop -> state machine
   seed 3  capture_clk[0]  6.29 ns  159.03 MHz  9 LUT  span 5x5   state flop -> state machine
   seed 2  capture_clk[1]  6.31 ns  158.48 MHz  9 LUT  span 7x2   state flop -> state machine
   seed 1  capture_clk[0]  5.89 ns  169.72 MHz  8 LUT  span 15x4  sample register -> state machine

Synthesized alone, as ``make ooc-capture`` does, the engine's deepest cone is
five LUT levels, and that state decode is one of them. In the image the same
RTL is nine levels deep, seven for the eye table and the ramp check. The
difference is ABC, not placement. ``synth_ecp5`` maps the whole flattened image
in one ABC9 run, which knows no clocks. It maps for delay and then recovers
area on every cone up to the delay of the deepest one, and in the image that is
ten levels of array clock logic with a 10 ns period. The engine's decode, in a
6.67 ns domain, was relaxed along with everything else:

.. code-block:: none

   engine alone   ABC: A:  Del = 2508.00  ...  Mapping (K=4) : lut =  2414  lev =  5
   whole image    ABC: A:  Del = 4894.00  ...  Mapping (K=4) : lut = 20127  lev = 10

Placement did not spread the decode. The failing paths lie within boxes of
4 x 3 to 15 x 4 tiles, and seed 4's has 4.35 ns of routing over ten hops
(0.44 ns a hop), against 0.71 ns a hop on the unit's own worst path out of
context. The state flop at its start drives 58 inputs and takes 0.81 ns of
those 4.35 ns, the other nine nets drive one to three. The unit's
out-of-context run therefore timed a netlist that the die never had.

An RTL change alone does not survive this. The engine with its timer loads
formed flat and its decode inputs taken from flops a cycle old (commit e2b546b,
proven equal to 72d435b at its ports in every cycle by yosys ``equiv_induct``
over four cycles, which failed on a planted fault) came out of the image's ABC
run at seven LUT levels in converter A and nine in converter B.

Fix
---

``flow/synth.tcl`` (called by ``flow/synth.sh``) stops ``synth_ecp5`` before
its LUT mapping, moves every register that drives a
``converter_path*.port.training.*`` net, with the logic in front of it up to
registers and I/O cells, into a submodule, maps that submodule and the rest
of the image in ABC runs of their own, flattens the result and gives the
engines' cells and nets back their own names. The engines' run is mapped to
five levels, as the unit alone is, and the rest to ten as before:

.. code-block:: none

   ABC: Mapping (K=4)  :  lut =  4801  edge =  16323  lev =  5   (both engines)
   ABC: Mapping (K=4)  :  lut = 15239  edge =  47816  lev = 10   (the rest)
   PASS abc check: 2 ABC runs, each verified equivalent

The image has 20,339 LUT4 against 20,427, and the same 33,544 flip-flops and
5,732 CCU2C. ``flow/sync_copies.py`` passes on the new netlist. The out-of-context
run now times the same mapping as the die, so it predicts the engine's depth.

The RTL is that of 72d435b (commit 19caece reverts e2b546b), so training
behaves as before at every port and in every cycle. Re-encoding did not make
the decode shallower than five levels. On the re-encoded engine alone ``abc9
-maxlut 4 -W 300 -D 1500`` and ``-D 2000`` reported that the target cannot be
met and mapped the timer and the state machine at five levels, and out of context on
seeds 1 to 3 it reached 188.50, 204.46 and 203.79 MHz, seed 1 below the 200
MHz target where 72d435b reaches 213.68 MHz. A timer that takes its load a
cycle late (not committed) moved the five levels onto the load flag. So the
decode was kept, and is now one of several five-level cones of the engine.

Results
-------

Every seed of 19caece with ``flow/synth.tcl`` (commit 5a1dd36, one synthesis)
was placed and routed with ``flow/pnr.sh``, seeds 1 and 4 side by side, then 2
and then 3, three nextpnr threads each as in a release. Before is the release run
of 72d435b, whose netlist is the same as that of 5f69824.

.. list-table::
   :header-rows: 1

   * - Seed
     - capture 0, before
     - capture 0, after
     - capture 1, before
     - capture 1, after
     - array clock, before and after
     - routed in, before and after
   * - 1
     - 169.72 MHz
     - 204.75 MHz
     - 173.01 MHz
     - 184.95 MHz
     - 104.48, 112.40 MHz
     - 2,967 s, 992 s
   * - 2
     - 174.52 MHz
     - 189.32 MHz
     - 158.48 MHz
     - 203.92 MHz
     - 108.07, 111.11 MHz
     - 1,541 s, 3,325 s
   * - 3
     - 159.03 MHz
     - 199.56 MHz
     - 160.77 MHz
     - 191.79 MHz
     - 106.99, 107.55 MHz
     - 3,214 s, 1,925 s
   * - 4 (committed)
     - 157.21 MHz
     - 209.47 MHz
     - 180.90 MHz
     - 189.90 MHz
     - 113.83, 107.14 MHz
     - 847 s, 4,938 s

Every seed meets every clock with no hold violation, the crossing check passes
with 866 crossing paths, none unclassified or over bound, and each bitstream
was packed. The capture clocks gain 9 to 52 MHz and the lowest is now 184.95
MHz, 1.26 ns of slack. The Ethernet clock reaches 135.50 to 147.49 MHz against
146.52 to 166.67 MHz before (125 MHz target), in logic that this change did not
touch, so it moved with the placement.

The state decode that failed is no longer the worst capture path on any seed.
From a state flop into the state machine's registers the worst path is now:

.. code-block:: none

   seed 1  capture 0  3.78 ns  264.55 MHz  3 LUT  rank 300 of 3256 endpoints
   seed 1  capture 1  4.48 ns  223.21 MHz  5 LUT  rank 107
   seed 2  capture 0  3.81 ns  262.61 MHz  5 LUT  rank 277
   seed 2  capture 1  4.84 ns  206.57 MHz  5 LUT  rank 2
   seed 3  capture 0  4.58 ns  218.39 MHz  5 LUT  rank 62
   seed 3  capture 1  4.76 ns  209.95 MHz  5 LUT  rank 9
   seed 4  capture 0  3.91 ns  255.56 MHz  3 LUT  rank 204
   seed 4  capture 1  4.61 ns  216.73 MHz  5 LUT  rank 92

The worst capture paths are now five LUT levels everywhere: the eye table's
length compare (seed 1 capture 0, seed 3 capture 1, seed 4 capture 0), the
scoring pipeline's drained flag into the state machine (seed 2 capture 1), and
the lane centres into the state machine's registers, where CHOOSE loads the
return counts and decides on all lanes found (the other four). That last path
is still state machine logic, at 184.95 MHz at worst.

``make ooc-capture`` on the RTL of 19caece (the same as 5f69824's) gives
converter training 213.68 MHz against 200 MHz, worst path 4.68 ns through four
LUT levels, as in the release runs. ``scripts/netlist_smoke.py`` passes on the
netlist of ``flow/synth.tcl`` (37 passed, 0 failed), and the capture unit
testbench passed 292 checks on a working copy of the re-encoded RTL, which the
same induction had shown equal to 72d435b.

Not run or not checked
----------------------

The worst capture paths were taken from ``flow/domain_paths.py`` with
``--clock capture_clk[0] --clock capture_clk[1]`` and each register was put in
its RTL block by the source line that synthesis leaves on it. ``pnr.sh`` does
not report the capture clocks' paths by itself. Seed 4 spent about 45 minutes
of its 82 minutes of routing with some 43,000 arcs left, the slow end of the
router that the known issues describe, and finished. The equivalence proof
covers the re-encoded RTL of e2b546b, which is not in the branch's head. The
top-level cases, coverage, the four-state run and the out-of-context runs of
the other units were not run on the new netlist or flow; CI's synthesis and
pack run ``flow/synth.tcl``. No placement used the re-encoded RTL.
