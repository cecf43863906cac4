Half-cycle landing path of the capture crossing
===============================================

The release run started on commit 6ba8ac6 failed its ``ooc-capture`` part: out
of context the capture crossing reached 115.13 MHz on the array clock against
the 133 MHz target. The limiting path was the half-cycle hop from the fall90
phase's third write pointer flop (negative array clock edge) to ``held_count``
(positive edge), and it was already the array clock's worst path of release
1.1's committed seed (0.63 ns of slack at 100 MHz).

Cause
-----

``held_count`` took ``gray_to_binary(third[held_phase])``. ABC mapped the
conversion as a ripple of XORs (``bin[i] = gray[i] ^ bin[i + 1]``), shared with
the landing flops' own conversion, and put the phase multiplexer after it, six
LUT levels inside half a cycle. The depth was the same on 71a4720 and on
6ba8ac6, and the routes decided the result, so the unit passed or failed by
seed:

.. code-block:: none

   commit    seed  array_clk     worst path (negedge -> posedge array_clk)
   71a4720   1     141.48 MHz    3.53 ns  1.48 ns logic, 2.06 ns routing
   71a4720   2     143.10 MHz    3.49 ns
   71a4720   3     128.01 MHz    3.91 ns
   6ba8ac6   1     115.13 MHz    4.34 ns  1.48 ns logic, 2.87 ns routing
   6ba8ac6   2     129.87 MHz    3.85 ns
   6ba8ac6   3     136.02 MHz    3.68 ns

A first restructure that converted every phase before a one-hot multiplexer
kept the ripple (113.25 to 129.57 MHz on seeds 1 to 3, all below target).

Fix
---

The landing flops hold the Gray counts. The edge map only compares landed
counts for inequality, which Gray and binary counts give alike, and
``held_count`` is the binary value of a ``held_gray`` register picked by a
one-hot copy of the capture phase, so the half-cycle hop carries only an
AND-OR of four and the conversion moves into the full cycle after the flop
(commit 1791175):

.. code-block:: none

   seed  array_clk     worst array path (posedge -> posedge)
   1     150.22 MHz    6.66 ns  held_count conversion -> sample
   2     141.56 MHz    7.06 ns  held_count conversion -> held_gray select
   3     141.84 MHz    7.05 ns  held_count conversion -> occupancy_previous

The negative to positive edge path is no longer among the reported worst
paths on any of the three seeds. The capture unit testbench passes (292
checks).

Left open
---------

Seed 3 routed one capture write pointer wire (``posedge capture_clk ->
negedge array_clk_90``) in 1.61 ns against its 1.58 ns bound, a wire with no
logic that 71a4720 routed in 1.11 to 1.23 ns. ``make ooc-capture`` times seed
1 only, and the image's routed crossing check binds the same wires on every
seed of the release run.
