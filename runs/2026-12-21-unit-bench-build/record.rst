Verilator builds of the crossing and host testbenches
=====================================================

The Verilator build of the crossing testbench did not finish within the 3000 s
time-out of ``tb/unit/crossing/run_tests.py`` on the shared machine, so the
full unit run failed with ``FAIL build verilator``. The host testbench's build
has run past its 1200 s time-out the same way on a busier machine. Verilator
5.046 was used throughout, with the flags of the two run scripts, which are
unchanged.

Cause
-----

Verilator inlines every task into its caller. In the crossing testbench
``step()`` holds both clock edges, the command engine, the JTAG master, both
monitors and the state checks, and it is called from 32 places, among them
``settle()``, ``send_and_wait()`` and ``lose_answer()``, which are themselves
called many times from the directed tests and the reset sweep. The main
initial block therefore became one C++ coroutine of 552,315 lines in
``Vcrossing_tb___024root__1.cpp``, a file of 45.7 MB. An earlier build spent more than
45 min in cc1plus on that file at ``-Os`` and more than 15 min at ``-O1``.
Only the Verilator step (15 s) was repeated here on commit 3033914.

The host testbench has the same cause on a smaller scale. ``send_request()``
and ``expect_response()`` carry the frame building, the reply decoding and the
checks, and are called 29 and 26 times, so the main initial block of
``host_tb`` became one coroutine of 83,857 lines in a file of 6.1 MB.

Verilator's ``no_inline_task`` metacomment was tried first. Verilator 5.046
rejects it with ``IMPURE`` on every task that touches a module variable, and
with ``-Wno-IMPURE`` the build took 24 s but the directed run of the crossing
testbench failed 9 of its 19 checks. Verilator's description of ``IMPURE``
says that it cannot schedule the module variables such a task writes, which
fits the failures seen. That version was not kept.

Fix
---

Commit 84c8a48 moves the edge machinery of the crossing testbench into a
process of its own. ``step()`` now counts a request and waits until the edge
process has run one edge, so the edge tasks appear once in the generated C++.
Commit baff815 does the same for ``send_request()`` and ``expect_response()``
of the host testbench, which hand their arguments to two processes. Both
requests are taken up in the same time step, so the order of the edges, the
random numbers drawn and every check are as before.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Before (commit 3033914)
     - After
   * - crossing_tb, generated C++ in Verilator's report
     - 45.4 MB, largest coroutine 552,315 lines
     - 3.0 MB, largest coroutine 23,532 lines (84c8a48)
   * - crossing_tb, Verilator build
     - not finished in 3000 s, more than 45 min in cc1plus
     - 54 s with ``-j 2`` on its own, about 53 s inside the unit run (84c8a48)
   * - host_tb, generated C++ in Verilator's report
     - 6.2 MB, largest coroutine 83,857 lines
     - 2.8 MB, largest coroutine 33,193 lines (baff815)
   * - host_tb, Verilator build
     - 3 min 50 s with ``-j 1``
     - 1 min 42 s with ``-j 1`` on its own, about 1 min 22 s inside the unit run
       (baff815)

The load average was about 8 on 15 cores for every build in the table.

Same checks before and after
----------------------------

The twelve Icarus runs of the crossing testbench (eight cases, ``directed``,
``reset_cut``, ``random_seed1`` and ``random_seed2``) were run on the
testbench of 3033914 and on that of 84c8a48 with the same plusargs as the run
script. Every run printed the same checks with the same evaluation counts,
the same end time and the same traffic figures, for example::

   random: 3000 answers, 259 commands dropped, 66 ethernet and 99 array resets (151 in a weight block),
   random: 260 ethernet and 150 array first-cycle accesses, 235 replayed commands, 392878 array cycles
   18 passed, 0 failed

The Icarus runs of ``host_tb`` (main run and the five command protocol
cases), ``host_port_tb`` and the Verilator runs of ``host_tb`` and
``timer_tb`` printed the same lines on 3033914 and on baff815. The old
crossing testbench never built in Verilator, so its Verilator runs have no
earlier figures. On 84c8a48 they print the checks of the Icarus runs with
counts that differ from Icarus by one or two evaluations in ``jtag``,
``command_offer`` and ``no_transfer_in_reset``. The difference was not
traced.

Results
-------

The unit runs were run with ``JOBS=2`` for the crossing testbench and
``JOBS=1`` for the host testbench, beside each other.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
     - Wall time
   * - ``python3 tb/unit/crossing/run_tests.py``
     - 84c8a48
     - ``crossing: 357 passed, 0 failed`` (9 lint checks, 12 Icarus and 8
       Verilator runs)
     - 7 min 22 s
   * - ``python3 tb/unit/crossing/run_tests.py --mutants``
     - 84c8a48
     - ``crossing mutants: 26 passed, 0 failed`` (6 design mutants, 20 check
       mutants)
     - 7 min 56 s
   * - ``python3 tb/unit/host/run_tests.py``
     - baff815
     - ``host: 99 passed, 0 failed``
     - 2 min 6 s
   * - ``python3 tb/unit/host/run_tests.py --mutants``
     - baff815
     - ``host mutants: 50 passed, 0 failed``
     - 6 min 45 s

The Verilator random run of the crossing testbench ended with::

   random: 20000 answers, 2058 commands dropped, 732 ethernet and 647 array resets (856 in a weight block),
   random: 2059 ethernet and 1024 array first-cycle accesses, 1608 replayed commands, 2764631 array cycles
   18 passed, 0 failed

The comment in ``--ci`` of the crossing run script, which keeps CI to the
Icarus runs because of the Verilator build time, no longer holds. CI was left
as it was.

Not run
-------

The build was not timed on a machine as busy as the one where the time-outs
were seen, and the old crossing testbench was not built to completion here.
