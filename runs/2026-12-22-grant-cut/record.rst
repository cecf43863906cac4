Array reset on a host grant edge
================================

In release 1.0 the register arbiter's slot and the host executor's
``count_pending`` each sampled the host grant on their own. The grant contains
``register_ready``, which is the inverse of the array reset, and the executor's
``host_request``, which the array reset clears, so both change asynchronously.
With the reset inside the setup window of the grant edge the slot could take
the access while the count flop missed it, or the reverse. The slot's address
and data were also loaded from executor registers that the reset clears, and
a host access could be loaded into a full slot under an enable that contains
``register_ready``.

Commit a13d64a makes ``slot_request`` the only flop that samples a host grant.
A host access enters only an empty slot, the slot's other fields load only
then or with a JTAG grant, and the executor's request fields are cleared only
at power-on. The executor counts the access from ``host_taken``, which is
decoded from the slot itself. The executor therefore passes at most one
register access every two cycles.

Test
----

The crossing testbench runs ``grant_cut`` (register write and read) and
``grant_cut_weight`` (weight block), both in Icarus. For each edge from four
before to four after the grant of word 1 the scenario runs with the array
reset 100 ps before the edge and 5 ps after it, and records 20 registers of
the arbiter and the executor that the array reset leaves alone. Every
register whose two values differ is then run in every mix with the others,
by writing the other side's value into it after the edge. Control's stand-in
and its table take the side of ``slot_request``, or both sides in turn when
``slot_request`` does not differ. A JTAG write of the register of word 1 is
made between the attempts. After the retransmission each word must have been
written once and the JTAG value must survive when word 1 was written before
it. A read must be answered with the stored words, and each weight word must
reach the table once.

Run on the planted count
------------------------

The check mutant ``count_from_grant`` restores release 1.0's count (the grant
sampled by ``count_pending``) in a copy of the fixed executor. On the grant
edge of word 1 (``+mode=grant +grant_edge=0``, 80 evaluations) it fails
``grant_write`` 16 times in both directions:

.. code-block:: none

   FAIL grant_write: register write, edge 0 from the grant of word 1, reset before the edge, count_pending after: word 1 written 0 times
   FAIL grant_write: register write, edge 0 from the grant of word 1, reset before the edge, count_pending after: word 1 holds 07a60008 after a JTAG write of 07a60008 between the attempts, expected 00000d81
   FAIL grant_write: register write, edge 0 from the grant of word 1, reset after the edge, count_pending before, host_address before, host_write_data before: word 1 written 2 times
   FAIL grant_write: register write, edge 0 from the grant of word 1, reset after the edge, count_pending before, host_address before, host_write_data before: word 1 holds 00000d81 after a JTAG write of 07a60008 between the attempts, expected 07a60008

Over all nine edges the planted copy fails ``grant_write`` 34 of 350 times,
with ``result`` and ``read_data`` failing beside it. ``grant_read`` passes on
it, because a skipped read is issued again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Planted count (release 1.0)
     - Commit a13d64a
   * - ``grant_cut``, registers that differ on the grant edge
     - ``slot_request``, ``count_pending``, ``host_address``,
       ``host_write_data``
     - ``slot_request``, ``host_address``, ``host_write_data``
   * - ``grant_cut``
     - 19 passed, 3 failed (``grant_write`` 34 of 350)
     - 22 passed, 0 failed (``grant_write`` 220, ``grant_read`` 190
       evaluations)
   * - ``grant_cut_weight``
     - not run
     - 18 passed, 3 failed (``grant_weight`` 10 of 360)

The weight word does not hold. The executor counts a weight word from
``word_landing`` and ``control`` writes the table from its own weight write
register, and both are cleared by the array reset, so on the landing edge
``count_pending`` and the table write settle on their own:

.. code-block:: none

   FAIL grant_weight: weight block, edge 0 from the grant of word 1, reset before the edge, count_pending after: word 0 written 0 times
   FAIL grant_weight: weight block, edge 0 from the grant of word 1, reset after the edge, count_pending before: word 0 written 2 times

Every mixed run on edges 0 to 4, the landing edges of words 0 to 4, fails in
this way. A fix needs the table write to follow from a flop outside the array
reset in ``control`` and the beamformer, with the count taken from that flop,
and was not made here.

Weight word
-----------

Commit 2a7a092 decides the table write of a host weight word in one flop of
``control``, ``host_weight_landed``. The flop is cleared only at power-on and
samples ``host_weight_write``, the refusal and the array reset (through
``register_ready``). The executor counts the word from that flop in place of
``word_landing``. The executor's weight fields are now cleared only at
power-on and load only with a raised word, and ``control`` copies them on
every edge into registers that the array reset leaves alone. The table write
on the next edge therefore follows from the flop and from fields that the
reset cannot change, and the count is taken on the same edge from the same
flop. A WEIGHT_Q write from the register port has its own flop,
``register_weight_landed``, which takes ``register_weight_issue`` and so
decides no write while the reset is asserted. The refusal decode and its
selection by ``epoch_start`` are unchanged.

The beamformer's array reset gate on the table write enable was removed,
because the write is decided by a flop that already samples the reset and a
gate after it would drop a word that has been counted. A word that
``control`` takes on the edge before an array reset is therefore written and
counted on the next edge, inside the reset, where release 1.0 dropped it.

The stand-in of ``control`` writes its table from a landing flop of the same
structure, and ``grant_cut`` now records 30 registers. The landing flop, the
stand-in's two field copies and the seven weight fields of the executor are
mixed with the others. On edges -1 to 4 the fixed design differs only in
``host_weight_landed`` and the executor's weight fields, and ``count_pending``
never differs. The check mutant ``weight_count_split`` restores the split in
a copy. The executor counts from an array reset flop of its own, and the
stand-in's landing flop is cleared by the array reset, with the table write
gated by it. The copy fails ``grant_weight`` 210 of 6408 times:

.. code-block:: none

   FAIL grant_weight: weight block, edge 0 from the grant of word 1, reset before the edge, count_pending after: word 0 written 0 times
   FAIL grant_weight: 210 of 6408 evaluations failed
   FAIL result: 64 of 1070 evaluations failed
   FAIL side_effects: 210 of 1605 evaluations failed

.. list-table::
   :header-rows: 1

   * - Run
     - Commit a13d64a
     - Commits 2a7a092 and cdd7298
     - Mutant ``weight_count_split``
   * - ``grant_cut_weight``
     - 18 passed, 3 failed (``grant_weight`` 10 of 360)
     - 21 passed, 0 failed (``grant_weight`` 1656 evaluations)
     - 18 passed, 3 failed (``grant_weight`` 210 of 6408)
   * - ``grant_cut``
     - 22 passed, 0 failed
     - 22 passed, 0 failed
     - not run

The evaluation counts of the two commits differ because the later testbench
records more registers, so more mixes are run. The WEIGHT_Q slot is still
cleared by ``register_weight_issue`` while ``register_weight_landed`` samples
it separately, so a reset in the setup window can lose or repeat a register
port word. That path has no count and is not mixed in the testbench. Both
landing flops could also decide a write on one cut edge, and the host word
then wins and the register word is lost. The crossing testbench uses the
stand-in, so ``control`` itself is covered here only by its unit testbench
and the CI cases. The weight outputs of ``control`` now pass a two-way select
after the flops, and place and route was not run on this change.

Not checked
-----------

The split between the slot and ``control`` on the edge that passes a write to
``control`` is not modelled, because control takes the side of the slot. That
split can repeat a held write or lose a counted one. A JTAG grant into a full
slot still loads the slot's fields under ``register_ready``. The JTAG bridge,
the crossing's handshake flops and ``control``'s own registers are not mixed,
the bits of one register are taken together, and the testbench uses the
stand-in of ``control``. The testbench reads registers of the fixed design by
name, so release 1.0's RTL itself was not run.
