Protocol models
===============

Three Murphi models check the host command protocol, the bank activation
pipeline and the timestamped beam switching before their RTL is written. The command protocol model works on
messages: a host and the host port exchange requests and responses over a
network that loses, duplicates and reorders them. The bank activation model
works clock edge by clock edge: the command engine in the Ethernet domain
sends weight writes and activations through an ordered dual-clock FIFO to the
array, which answers through a second FIFO, and either domain may be reset
while commands are in flight. The beam switching model adds the switch queue,
its entry slot and the frame boundary to that pipeline.

The models are checked with rumur. ``make model`` (``make -C models``)
generates each verifier with three threads, compiles it with ``cc -O2
-mcx16``, runs it under a 300 s limit and prints its states and wall time. It
fails on a violation, a deadlock, a liveness failure, a time-out or a missing
summary. ``make -C models check-mutants`` checks that every mutant below is
caught and that the test cases in ``tests/cases/host`` match the
counterexamples, and ``make -C models cases`` rewrites those cases. Fields
that are idle are undefined in the models (``undefine``), which keeps the
state count down and turns any read of an idle field into an error.

Command protocol
----------------

The host has one request outstanding. Every request carries the host's
session number and a sequence number, and every response echoes both, with
the opcode and a status. The port holds a key (session, last sequence number)
and the response it cached for it.

.. list-table::
   :header-rows: 1

   * - Request at the port
     - Port action
   * - no key (after a reset and its hold-off)
     - execute, cache, answer
   * - session differs from the key's
     - execute, cache, answer (first request of a new session)
   * - same session, same number
     - answer from the cache, do not execute
   * - same session, number = last + 1
     - execute, cache, answer
   * - same session, any other number
     - answer ``Rejected`` with expected = last + 1

The host sends a new command with the next number, retransmits the
outstanding request at any time and discards every response whose session and
number differ from the outstanding request's. Commands are ``activate bank
b``, ``weight write`` naming its bank and value, and ``register write``. A
weight write to the active bank is answered ``Refused``. The host knows the
power-on state of the array, updates its view from every answer, and forgets
the field a command touches until the command is answered. A restarted host
knows nothing, draws a fresh session and any first number.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
     - Reason
   * - sequence numbers
     - 3
     - 65,536
     - smallest count in which last − 1, last and last + 1 differ, and it
       wraps every three commands
   * - sessions
     - 2
     - 65,536
     - a restart needs one value other than the old session's
   * - message lifetime
     - 2 new numbers
     - see the decisions
     - the largest lifetime that passes with three numbers
   * - request channel
     - 2 messages
     -
     - a retransmission or duplicate meets the original or a stale request
   * - response channel
     - 1 message
     -
     - a second response in flight is either stale, and discarded by the
       host, or a copy of the first
   * - banks
     - 2
     - 2
     -
   * - port resets per run
     - 2
     -
     - a replay after a reset, then a second reset in the replayed exchange
   * - host restarts per run
     - 1
     -
     - a restart whose first number equals the port's last

A message carries an age that counts the new numbers the host has taken since
it was sent. The network drops it when the age reaches the lifetime, so the
lifetime stands for the network's maximum message lifetime. The port reset
discards every request still in flight, which stands for the hold-off. The
host restart discards every message in flight, which stands for the host's
wait.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - host view of the array is correct
     - invariant
     - a field the host knows differs from the array (active bank, weights,
       register)
   * - a stale or repeated command changed the array state
     - assertion
     - any execution other than the first of the outstanding request changes
       the array, except a request of an abandoned session before the new
       session's first command
   * - the outstanding request was rejected
     - error
     - the port rejects the request the host is waiting for
   * - response to another command
     - error
     - a response with the outstanding key carries another opcode
   * - refusal of a command that cannot be refused
     - error
     - ``Refused`` answers anything but a weight write
   * - host gets an answer
     - liveness
     - from some reachable state the host can never again be idle
   * - deadlock
     - rumur
     - no rule changes the state

Ownership is checked through the refusal (the host owns only the inactive
bank), data through the host's view, order through the stale or repeated
execution check and the rejection errors, and deadlock through the liveness
property. Once the reset and restart budgets are used, the liveness property
has to hold without them, so neither a reset nor a restart counts as
progress.

Left out
~~~~~~~~

Execution is atomic at the port. The path through the crossing to the array
is the subject of the bank activation model. Corrupted datagrams (dropped by
the UDP checksum), ARP, read data, snapshot and power reads and the host's
time-out are left out, and the host may retransmit at any moment. Session
freshness is assumed. The model does not show what happens when a random
session happens to equal the one the port holds.

Bank activation pipeline
------------------------

Every rule that fires is one clock edge of the Ethernet or the array domain,
or the assertion or release of a domain reset. The two clocks interleave with
no bound on their ratio. Pointers cross through two-flop synchronizers. A
frame boundary may fall on any array edge.

The command engine starts an activation (one entry) or a weight write (two
entries of one bank and value) and waits for its answer. The array side takes
an activation into a pending register and applies it at the next frame
boundary, then answers ``Activated``. It refuses a write word to the active
bank, and after the last word answers ``Written`` or ``Refused``. A later
activation replaces a pending one. Entries behind a pending activation are not
held back, because the design has no such stall.

The two FIFOs reset as one unit through a four-phase handshake. The Ethernet
side leads and the array side follows.

.. list-table::
   :header-rows: 1

   * - Side
     - State
     - Behaviour
   * - Ethernet
     - Run
     - transfers. On its own domain reset or on seeing ``need`` it drops the
       command in flight, raises ``request`` and goes to Clear
   * - Ethernet
     - Clear
     - on seeing ``acknowledge`` with its domain reset released, clears its
       pointers, drops ``request`` and goes to Release
   * - Ethernet
     - Release
     - on seeing ``acknowledge`` low goes to Run
   * - array
     - Run
     - transfers. On seeing ``request`` clears its pointers, drops a pending
       activation and a partly done write, raises ``acknowledge`` and goes to
       Clear. On its own domain reset raises ``need`` and goes to Hold
   * - array
     - Hold
     - on seeing ``request`` clears its pointers, drops ``need``, raises
       ``acknowledge`` and goes to Clear
   * - array
     - Clear
     - on seeing ``request`` low with its domain reset released, drops
       ``acknowledge`` and goes to Run

Each side clears its pointers only while the far side is in Clear. The first
stage of each pointer synchronizer samples on every edge, and the second
stage is held at zero while its side is out of Run, so a side that returns to
Run sees only the far pointer's cleared value or a later one. The handshake runs on the free-running clocks and is not
cleared by the domain resets. A domain reset is held by its synchronizer until
the handshake has taken it (Ethernet side in Clear, array side out of Run).
The active bank and the weights survive every reset in the model, and an
array reset drops a pending activation.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Reason
   * - entry FIFO depth
     - 2
     - a weight write fills it, and the pointers wrap
   * - answer FIFO depth
     - 1
     - one answer per command, one command outstanding
   * - words per weight write
     - 2
     - a reset can split a write
   * - banks
     - 2
     -
   * - synchronizer depth
     - 2 flops
     - as built
   * - domain resets per run
     - 2, either side
     - two resets meet in one handshake
   * - entry serial number (check only)
     - 4 values
     - detects a reordering within a depth of 2

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - host port view of the banks is correct
     - invariant
     - the engine's known active bank or bank contents differ from the array
   * - write landed in the active bank
     - assertion
     - a write word changes the active bank
   * - write reached a bank with an activation pending
     - assertion
     - a write word lands in the bank that a pending activation will make
       active
   * - write answered before all its words landed
     - assertion
     - ``Written`` comes back while a word of the write is missing
   * - entry read twice or after a reset discarded it
     - error
     - the array reads a FIFO slot that holds no live entry (replay)
   * - entry overwritten before it was read
     - error
     - the engine writes over a live entry (silent loss)
   * - entries out of order
     - assertion
     - entries read since the last reset are not consecutive
   * - answer with no command waiting, answer to another command, answer
       names another bank
     - error
     - an answer the engine does not expect
   * - answer FIFO overflow, answer read twice or after a reset discarded it
     - error
     - the answer path loses or replays an answer
   * - commands complete and the crossing runs
     - liveness
     - from some reachable state the engine can never again be idle with both
       sides in Run
   * - deadlock
     - rumur
     - no rule changes the state

Left out
~~~~~~~~

The model keeps binary pointers and relies on the clearing rule above for
Gray-code safety. It does not model the bits of a pointer resolving
separately, nor a first stage that samples a pointer in the middle of its
clear. The Clock and reset plan counts the edges that keep such a sample out
of the second stage (section Crossings). The clock ratio is unbounded, which admits more interleavings than
125 MHz against 100 MHz. A weight block is two words, and there are no
sessions, sequence numbers or network (those are the command protocol
model's). Register reads, the status path, the ``activation pending`` status
bit and a stopped clock (PLL lock loss resets every domain) are left out. The
engine starts a command only while the crossing runs.

Beam switching
--------------

The beam switching model extends the bank activation pipeline with the switch
queue in ``control``. Every ``array clock`` rule is one array edge, which is
a plain edge, the edge of the head compare or a boundary cycle
(``beam_early``). The host port sends one command at a time into the ordered
command FIFO, and the array takes one word per edge. The FIFO carries weight
writes, activations, POINTING writes, schedule commands of one or two entries
and clears. A reset of either domain empties the FIFO and the answer path at
once, because the bank activation model already shows that the handshake
does so.

An entry holds a frame number T and a setting, which stands for the bank and
both pointings. Frame numbers are kept modulo 8 and compared over half that
range, so "a later than b" means ``(a - b) mod 8`` in ``[1, 4)``. The window
of accepted entries is then ``[F + 2, F + 4)``, and every run that passes
frame 7 wraps. The queue holds two entries, head first.

Once per frame, on an edge after the boundary cycle, the head is compared
with F + 1 and a match moves into the entry slot. On a boundary cycle the
frame number steps, and an entry in the slot is applied. It writes the
active bank and the pointing, and a POINTING write or an activation held at
that boundary stays held. On a boundary cycle without an entry the held
POINTING change is applied and a pending activation takes effect and is
answered. Only an array reset drops a held POINTING change. An entry accepted
after the write does not drop it, even when that entry is applied first. A
command word taken on a boundary cycle sees the entry of that boundary
already applied, and a change it makes is applied by that boundary when it
carries no entry. A clear on a compare edge also empties the slot that the
compare has just loaded.

Each schedule entry is checked in the order of the Interface: stale epoch,
queue full, out of order, too late. The array keeps the key of the last
command that reached execution and its operation count through every reset.
An entry counts on the edge that queues it, a clear on the edge that empties
the queue, a POINTING write and a weight word when taken, and an activation
when it is answered. A replay checks the epoch, then skips the counted
operations and performs the rest.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect in the model
   * - new epoch (sync)
     - queue and slot flushed, epoch count + 1, frame number −1 until the
       first boundary
   * - array reset
     - queue, slot, held POINTING change and the host's pending activation
       dropped, command FIFO emptied, no epoch and no boundaries until the
       next sync, key and count kept
   * - host port reset
     - command FIFO and answer emptied, the host's pending activation
       withdrawn, queue kept, the host retransmits with the same key

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
     - Reason
   * - frame numbers
     - 8
     - 2^44
     - the smallest power of two whose half range holds the lead of 2 and
       a second entry
   * - queue depth
     - 2
     - 16
     - a full queue, an order check against the tail and a compare that
       shifts the queue
   * - entries per schedule
     - 1 or 2
     - 1 to 16
     - a reset between the entries of one command
   * - epoch count
     - 2 values
     - 256
     - one new epoch per run, so the count never aliases
   * - settings (bank and pointings)
     - 2
     -
     - an entry that changes the bank and one that keeps it
   * - host port resets per run
     - 1
     -
     - a retransmission after a reset (two were cut, with the host choices
       below, for run time)
   * - new epochs per run
     - 1 (array reset and sync, or resync)
     -
     -
   * - command keys
     - 2
     - session and 16-bit sequence
     - the host retransmits until answered, so the next key always differs
       from the held one

The host names the current epoch and asks for a first entry 2 or 3 frames
after the frame at the beamformer, and a second entry one frame after the
first. Entries become too late or stale only by the frames and epochs that
pass before the array takes them, which the interleaving covers.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - entry applied on another frame
     - error
     - the slot is applied on a boundary other than its T
   * - entry missed its frame
     - error
     - a queued entry is still waiting when its frame starts
   * - queued entries are ahead of the beamformer
     - invariant
     - a queued entry is not later than F, or the slot holds another frame
       than F + 1
   * - entry of another epoch accepted
     - error
     - an entry is queued in an epoch other than the one its command named
   * - answer accepts entries of a stale epoch
     - error
     - a schedule answer without a refusal is made while its epoch is not
       the current one
   * - answered count differs from the entries queued
     - assertion
     - the accepted count of an answer differs from the entries of that
       command queued over all its attempts
   * - entry queued twice
     - error
     - an attempt queues an entry that an earlier attempt queued
   * - pointing write not in force after the first boundary without an
       entry
     - error
     - the first boundary without an entry after a POINTING write leaves
       another pointing in force, because the held change was lost or is
       still held
   * - activation answered before it took effect
     - error
     - an activation is answered while another bank is in force
   * - weight write landed in a bank in force or named by a switch
     - error
     - a word is written to the bank in force before or after its edge, or
       to a bank that a queued entry or the slot names
   * - answer FIFO overflow, answer to another command, answer to an attempt
       the array has not received, answer with no command waiting
     - error
     - an answer is doubled or belongs to another command or attempt
   * - a command whose words are all taken is answered or pending
     - invariant
     - a command is dropped without an answer while the crossing runs
   * - commands are answered
     - liveness
     - from some reachable state the host can never again be idle
   * - deadlock
     - rumur
     - no rule is enabled

Decisions
~~~~~~~~~

These are the rules with which the model passes.

#. A replay checks the epoch on every entry, skipped or not, and the first
   stale one ends the command with reason 1. A check of the first entry alone
   lets a new epoch between two entries of a replay go unseen, and the answer
   reports every entry accepted after the epoch has flushed them
   (``stale_on_first_entry``).
#. A held POINTING change is applied on the first boundary without an entry
   after it fell due and is never dropped, also when entries accepted after
   the write are applied before it. A POINTING write made before a
   later-queued entry therefore applies after that entry and overrides its
   pointings, and a host that wants the entry to stay in force avoids mixing
   POINTING writes with a running schedule. The rule in which the later entry
   drops the held change needs a count of the entries ahead of the write, and
   the ``held_change_dropped_by_later_entry`` mutant shows that it loses the
   write.
#. The head is compared once per frame with F + 1, on any edge after the
   boundary cycle. The lead L = 2 is then the smallest that works
   (``short_lead``).
#. A weight word is refused when it names the bank in force before or after
   its edge, or a bank with a nonzero count of queued and slot entries. The
   slot must stay in that count until it is applied (``slot_bank_written``).
#. An activation is counted when it is answered, so a replay after a reset
   that withdrew it activates again.
#. After an array reset no boundary is made until the sync that starts the
   next epoch, which must always come (``no_sync_after_reset``).

Left out
~~~~~~~~

JTAG pushes, SWITCH_COMMAND and the register arbiter are not modelled, so an
ACTIVATE write or a JTAG push that meets a held change is not checked. A
superseded activation would need its own rule, because the host's activation
waits for its answer. T's low bits (refusal 2), the counts APPLIED, REFUSED
and FLUSHED, EVENTS bit 12, the header's switched bit and epoch field, and
converter and output resets are left out. A weight write is one word, so
the model does not show a block split in its middle. The RTL decides a host
block whole at its first word, which the top-level cases ``weight_block_clear``,
``weight_block_flush`` and ``weight_block_in_flight`` check (Verification,
section Beam switching). The command FIFO is atomic at reset and
has no pointers or synchronizers. The host sends a whole command at once,
never retransmits while an attempt is still in the crossing, and names
the current epoch count in a new command. The epoch count wraps at 2, and the
aliasing of the 8-bit count after 256 new epochs between two attempts is
left out.

Results
-------

Both runs used three threads of a shared 15-core machine (load average about
7) and were started by ``make model``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Wall time
     - Result
   * - command protocol
     - 2,012,790
     - 16,256,518
     - 88 bits
     - 42.8 s
     - no violation, liveness holds
   * - bank activation
     - 5,808,120
     - 21,756,595
     - 120 bits
     - 131.6 s
     - no violation, liveness holds
   * - beam switching
     - 4,337,386
     - 14,249,105
     - 126 bits
     - 71.4 s
     - no violation, liveness holds

The beam switching row is from ``make -C models`` with decision 2 above, at a
load average of about 9, in which the command protocol and bank activation
models took 54.6 s and 139.6 s (4 min 31 s for the three). Its state search
takes 25 s, and the rest is the liveness proof. An earlier run of the same
state space took 57.3 s, 144.5 s and 81.7 s (4 min 49 s). The model before
decision 2 carried a flag in every entry and a count of the entries ahead of
the held change. It had 8,971,570 states and took 147.5 s to 177.0 s. A first
version with two host port resets per run, a pointing of its own in each
entry, first entries one frame ahead, a choice of a second entry on the first
entry's frame and the host port sending a command word by word had passed 49
million states when the 600 s limit stopped it. In the model before decision
2, dropping the POINTING write alone left 1,730,874 states (25 s).
The bank activation row is from ``make model`` on commit c418dcd, whose
pointer first stages sample outside Run, at a load average of about 23. The
command protocol model took 129.4 s in the same run. The other figures of
this section are from the bank activation model before that change, whose
synchronizers were held at zero as a whole outside Run.
A second ``make model`` took 47.1 s and 68.4 s. The state search takes 16 s
and 14 s, and the rest is the liveness proof.
Larger sizes of the command protocol model ran too long and were cut to the
sizes above: four sequence numbers with two response slots took 32,280,435
states and 456 s, and three sequence numbers with two response slots took
24,195,933 states and 741 s (both with an earlier, looser restart rule and
an extra cover statement).
``make -C models check-mutants`` took 54 s and 68 s in two runs before the
beam switching model, 2 min 32 s with its fifteen mutants, and 2 min 31 s
and 2 min 46 s (``make -C models cases``, then ``check-mutants``) after
decision 2.

The command protocol model shows that a host that keeps its obligations never
has its outstanding request rejected. Rejections reach the host only for stale
requests, which it discards. The bank activation model asserts that no write
reaches a bank with an activation pending, and the assertion holds. A copy in
which the array holds entries back behind a pending activation reached the
same 4,602,296 states, so such a stall would change nothing. The case of the
Interface's "Requests that meet" table in which a weight write and an
activation of its bank are in flight together therefore cannot arise from the
host port.

Decisions
---------

These were needed to make the models pass. They are stated as rules in the
Interface, section Host command protocol.

#. Every request carries a 16-bit session number and a 16-bit sequence number.
   Every response echoes both, with the opcode. A rejection also carries the
   expected number (last + 1).
#. The port keys its replay cache on session and sequence number together. A
   request of another session is the first of a new session and is executed.
#. A restarted host draws a session different from its previous one and from
   the one the port holds (in practice a random 16-bit value, which leaves a
   1 in 65,536 chance of a repeat).
#. After a reset the host port drops every request for a hold-off longer than
   the network's message lifetime, then takes the next request as new. The
   assumed lifetime and the hold-off are given in the Interface, section
   Sequence rules.
#. A restarted host waits at least the message lifetime before its first
   request.
#. The message lifetime must be shorter than the time the host needs for
   32,768 requests, because a stale request and the response it causes can
   together span twice the lifetime before a response is matched to a
   wrapped number. The model fails with a lifetime of three numbers out of
   three and passes with two. At the minimum exchange of two 84-byte frame
   times (1.34 µs), 32,768 requests take 44 ms, against the assumed lifetime.
#. The host discards any response whose session and number differ from its
   outstanding request. A rejection of the outstanding request, or a response
   with its key and another opcode, is a protocol error, and the host then
   starts a new session. The host does not adopt the expected number.
#. Every command is idempotent. Activation names its bank, and a weight write
   names its bank.
#. Every command is answered from the array side: a weight write after its
   last word (``Written`` or ``Refused``), an activation after it has taken
   effect at a frame boundary.
#. The Ethernet-to-array FIFO and the answer FIFO reset as one unit through
   the handshake above, with the Ethernet side leading. Pointers are cleared
   only while the far side is in Clear, and pointer synchronizers are held at
   zero outside Run.
#. The handshake flops are on the free-running clocks, not on the domain
   resets, and a domain reset is held until the handshake has taken it.
#. A unit reset drops the command in flight at both ends. The engine sends no
   answer, a pending activation and a partly done write are dropped, and the
   active bank and the weights keep their values. An array reset also drops a
   pending activation.
#. The array does not hold entries back behind a pending activation, so a
   later activation replaces a pending one, as the Interface states.

Counterexamples
---------------

Each mutant changes one design choice of a model. Every one is caught, and
its trace is kept as a test case.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Trace
   * - ``sequence_only``
     - cache keyed by the sequence number only
     - activate 0 executed as 65535, host restarts, its first request
       (activate 1, also 65535) is answered from the cache and never executed
   * - ``toggle_activation``
     - activation toggles the bank
     - activation executed, port reset, the retransmission is taken as new
       and toggles back (DR-5 of the Design review)
   * - ``no_hold_off``
     - no hold-off after a port reset
     - a duplicate of the previous request, sent before the reset, is taken as
       new after it and switches the bank back
   * - ``restart_without_wait``
     - restarted host does not wait
     - the old session's activate 0 arrives after the new session's activate
       1 and is taken as a new session
   * - ``long_lifetime``
     - lifetime of three numbers
     - a duplicate from three commands back has wrapped to last + 1 and is
       executed
   * - ``one_sided_reset``
     - each domain reset clears only its own pointers
     - after an Ethernet reset the engine writes over an entry the array has
       not read (DR-4 of the Design review)
   * - ``handshake_on_domain_reset``
     - the domain reset restarts the handshake asynchronously
     - a second Ethernet reset during Release takes a stale
       ``acknowledge``, the Ethernet side runs while the array side clears
       again, and the array reads a discarded entry
   * - ``short_reset``
     - domain reset released before the handshake takes it
     - an Ethernet reset shorter than a clock period is never seen, the
       dropped activation stays in the FIFO and a later write reaches its bank
       while it is pending
   * - ``pending_survives_reset``
     - a unit reset keeps the pending activation
     - the old activation takes effect after the reset and its answer reaches
       an engine with no command waiting
   * - ``early_answer``
     - activation answered when read from the FIFO
     - the engine believes bank 1 active before the frame boundary
   * - ``no_refusal``
     - writes to the active bank not refused
     - the first write lands in bank 0 while it is active

The work on the models found four more faults, which were fixed as decisions
rather than kept as switches. With four sequence numbers, a lifetime of three
and a host that adopted the expected number, a stale rejection matched the
outstanding request after a wrap. The host resent its command under the
adopted number, and the port answered it from the cache of the previous
command, so the command was silently lost (decisions 6 and 7). An earlier
order check flagged every re-execution of an answered request, and the trace
showed that after a port reset a retransmission of the request already
answered is executed again ahead of the next request. That execution leaves
the array unchanged, so the check was narrowed to changes of the array. The
two handshake faults are the ``handshake_on_domain_reset`` and
``short_reset`` mutants.

The beam switching mutants and their traces follow. The first two reverse
the model's decisions 1 and 2. The others are planted errors, one or more
for each check, and each is caught by ``make -C models check-mutants``
within 771,737 states.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Trace
   * - ``stale_on_first_entry``
     - a replay checks the epoch on its first entry only
     - two entries queued, host port reset, the retransmission's first entry
       passes the check and is skipped, a sync starts a new epoch, the second
       entry is skipped and the answer reports both accepted
   * - ``held_change_dropped_by_later_entry``
     - a held POINTING change is dropped when an entry accepted after the
       write is applied before a boundary without an entry
     - an entry for frame 1 is queued, POINTING 0 is written and held, an
       entry with setting 1 is queued for frame 2 and drops the held change
       on boundary 2, and boundary 3 leaves pointing 1 in force. A correct
       port applies the write on boundary 3, after the later entry
   * - ``late_apply``
     - the head is compared with F instead of F + 1
     - the entry is still queued when its frame starts
   * - ``early_apply``
     - the head is compared with F + 2
     - the slot holds the entry one frame early
   * - ``short_lead``
     - L = 1
     - an entry for F + 1 is accepted after the compare of frame F and
       misses its frame
   * - ``stale_epoch_accepted``
     - the named epoch is not compared (an unset epoch is still refused)
     - a schedule sent in epoch 1 is queued after the sync of epoch 2
   * - ``skip_before_stale``
     - a replay skips before it checks the epoch
     - array reset after the entry was queued, the retransmission is
       skipped and answered as accepted with no epoch set
   * - ``count_per_command``
     - the count is raised once a schedule is accepted whole
     - the first entry is queued, the second is too late, and the answer
       gives 0 accepted
   * - ``named_bank_written``
     - only the bank in force is refused
     - a write lands in the bank of a queued entry
   * - ``slot_bank_written``
     - an entry leaves the bank count when it moves into the slot
     - a write lands in the slot's bank
   * - ``activation_on_entry``
     - a pending activation is answered on a boundary with an entry and
       dropped
     - the answer comes while the entry's bank is in force
   * - ``activation_lost_on_entry``
     - a pending activation is dropped on a boundary with an entry
     - the activation is never answered
   * - ``pointing_lost_on_entry``
     - a held POINTING change is dropped on a boundary with an entry
     - the next boundary without an entry leaves the entry's pointing in
       force
   * - ``activation_survives_port_reset``
     - a host port reset keeps the host's pending activation
     - it takes effect and is answered before the retransmission arrives
   * - ``no_sync_after_reset``
     - no sync after an array reset
     - an activation waits for a boundary that never comes (deadlock)

The liveness property is shown to fail by a run outside ``check-mutants``,
because its proof needs the whole state space and one thread takes longer
than the mutant limit. With ``ApplyActivation`` set to false, so that a
pending activation never takes effect, rumur with three threads reported
``liveness property "commands are answered" violated`` after 4,318,786
states in 68 s (8,952,970 states and 169 s before decision 2). Its trace ends with a host port reset that withdraws a
pending activation, whose retransmission can then only wait.

Test cases
----------

``tests/cases/host/<model>_<mutant>.txt`` holds one counterexample each,
generated by ``models/trace_to_case.py`` from rumur's full trace. A file has
one item per line:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``# generated by ...``
     - origin
   * - ``model``, ``mutant``
     - the model, the mutant and its switch
   * - ``violation``
     - the check that the mutant broke
   * - ``scope port`` or ``scope host``
     - ``port``: a correct port keeps the check on this stimulus. ``host``:
       the stimulus breaks a host obligation, so a correct port fails the
       check too, and the case shows why the obligation exists
   * - events
     - one per line, in order
   * - ``end``
     - end of the case

Command protocol events, in which the testbench acts as host and network:

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``send Rn session=s sequence=q opcode=o [bank=b] [value=v]``
     - the host sends request ``Rn``
   * - ``duplicate Rn of=Rm``, ``duplicate An of=Am``
     - the network copies a message
   * - ``lose Rn``, ``lose An``
     - the network drops a message
   * - ``expire Rn``, ``expire An``
     - the message outlives the lifetime (after a port reset or host restart,
       or by age) and is never delivered
   * - ``deliver Rn response=An [sent_before_reset]``
     - the port receives ``Rn``. Its answer, if any, is called ``An``.
       ``response=lost`` means the network drops it. ``sent_before_reset``
       marks a request sent before the last port reset, which the testbench
       delivers inside the hold-off
   * - ``receive An``
     - the host receives ``An``
   * - ``port_reset``
     - Ethernet domain reset alone
   * - ``host_restart session=s first_sequence=q``
     - the host restarts, forgets the array state and uses ``q`` next

Sequence numbers are 16-bit. The model's numbers are mapped by counting from
65535, and a restart keeps the offset of its first number from the previous
one, so a first number that equals the port's last stays equal. A response
that a correct port does not send (for example to a request dropped in the
hold-off) is skipped by the later events that name it.

Bank activation events, in which the testbench drives both clocks edge by edge
in the order given:

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``command opcode=Activate bank=b``
     - the host port starts an activation
   * - ``command opcode=WeightWrite bank=b value=v``
     - the host port starts a two-word weight write of pattern ``v``
   * - ``ethernet_clock``, ``array_clock``
     - one rising edge of that clock
   * - ``array_clock frame_boundary``
     - an array edge on which a frame starts at the beamformer
   * - ``ethernet_reset assert``, ``array_reset assert``
     - the domain reset source is asserted
   * - ``ethernet_reset release``, ``array_reset release``
     - the source is released (a correct design may hold the reset longer)

The testbench applies the checks of the model named in the file: the host's
view against the array, no change of the array by a stale or repeated command,
every entry read once and in order, only expected answers, no write in the
active bank or in a bank with an activation pending, and at the end an idle
engine with the crossing running.

The bank activation cases are run by the host path testbench
(``tb/unit/crossing``, ``python3 tb/unit/crossing/run_tests.py``) against
``host_crossing``, ``host_executor`` and ``register_arbiter`` with
behavioural stand-ins of ``control``, the snapshot buffer and the power
monitor. The testbench is the command engine and applies the events in order.
A model entry is several entries of the design: an activation is a key, a
header and an address, the first word of a weight write those and one data
word, and the second word one data word. An ``ethernet_clock`` event is one
edge, followed by the further Ethernet edges needed to finish the model entry
that it started and write it into the memory. Every other event is one edge
or one change of a reset source. A command event that finds the engine busy,
the crossing stopped or the Ethernet domain in reset waits for the first
Ethernet edge where it can start. After the ``end`` line both clocks run
freely, with a frame boundary every 64 array cycles, until the engine is idle
with both sides of the crossing in Run, and 400 more edges follow in which
nothing may arrive. A weight write of value ``v`` writes the pattern
``0x15A5A`` (``v`` = 1) or ``0x0A5A5`` (``v`` = 0) into words 0 and 1 of beam
0, and the table starts with ``0x0A5A5`` everywhere. The order of entries and
the slots read or overwritten are checked on the memory ports of the FIFOs.
The check that an answer names another bank does not apply, because an answer
carries no bank and belongs to the one command outstanding.

Every case passes on the design. The runner's ``--mutants`` option plants
each design choice, reversed, in a copy of the RTL and requires that at least
one of the mutant's cases fails on it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Planted in the copy
     - Result
   * - ``one_sided_reset``
     - each side clears its own pointers on its own domain reset, with no
       handshake
     - fails its case (entry overwritten, order)
   * - ``handshake_on_domain_reset``
     - the Ethernet handshake flops are reset by ``ethernet_reset``
     - passes its case, because the held reset gives the array side time to
       act on the falling request; fails
       ``tests/cases/crossing/bank_activation_handshake_spread.txt``, the
       same trace with the array edges spread out (entry read after a reset)
   * - ``short_reset``
     - the handshake samples the raw reset request, and the held reset is
       released without waiting for Clear
     - fails its case (host view, unexpected answer)
   * - ``pending_survives_reset``
     - no ``host_activate_cancel`` on a unit reset
     - passes its case, because the dropped activation names the bank
       already active and the executor's wait for its answer is dropped
       too; fails ``tests/cases/crossing/bank_activation_pending_write.txt``,
       in which the dropped activation names the other bank and a write to
       that bank follows (write reached a bank with an activation pending)
   * - ``early_answer``
     - the activation is answered the cycle after ``host_activate``
     - fails its case (host view)
   * - ``no_refusal``
     - the executor ignores ``host_weight_refused``
     - fails its case (host view); the refusal itself is in ``control``

Beam switching events, in which the testbench is the host and drives the
array clock:

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``command opcode=Schedule epoch=e frames=t0[,t1] settings=s0[,s1]``
     - the host sends a schedule (0x09) naming epoch ``e``, with entries for
       frames ``t0`` and ``t1`` of that epoch (T = 16 × frame). Setting ``s``
       is bank ``s`` with pointing ``s`` on both beams. ``epoch=stale`` names
       an epoch other than the current one
   * - ``command opcode=ClearQueue``
     - the host sends a clear (0x0A)
   * - ``command opcode=Activate bank=b``, ``command opcode=WeightWrite
       bank=b``
     - an activation, or a weight write of one word to bank ``b``
   * - ``command opcode=PointingWrite pointing=p``
     - a register write of POINTING with ``p`` on both beams
   * - ``answer opcode=o result=r [accepted=n reason=c]``
     - the host takes the answer, which the model gives for reference
   * - ``retransmit``
     - the host sends the command in flight again with the same key
   * - ``port_reset``, ``array_reset``
     - a host port or array domain reset
   * - ``sync new_epoch=e``
     - a sync that starts epoch ``e`` (after an array reset, or a resync)
   * - ``array_clock``
     - one array edge, on which the array takes the next command word
   * - ``array_clock compare frame=f``
     - the edge of frame ``f`` on which the head is compared with ``f + 1``
   * - ``array_clock frame_boundary frame=f``
     - the boundary cycle of frame ``f``

Frame numbers are unwrapped from the model's 8 values, counting from −1 at
each new epoch. The epoch numbers are the design's, starting at 1. The
model's half range of 4 frames stands for the design's ``2**43``, so an entry
that the model refuses as too late because it is 4 frames ahead is one
``2**43`` frames ahead in the design. Seven cases are replayed in kind
through the host port at the top level, with frames counted from a base
ahead of the host's view. The eight whose events need an exact cycle, and
``stale_on_first_entry``, are replayed on their cycles by the unit
testbenches: each ``compare`` event on the compare cycle of that frame, each
``frame_boundary`` event on its boundary cycle and a command word on the
cycle that takes it (Verification, sections Beam switching unit testbench
and Beam switching).

Open points
-----------

The models take execution as atomic at the port and every command as
idempotent. The design settles the register accesses with side effects (the
resync request in CONTROL, EVENTS, RESET, the cleared-on-read PATTERN_ERRORS,
WEIGHT_Q and the snapshot arm) by the replay rule of the Interface, section
Host command protocol: the array side keeps the key of the last command that
reached execution and a count of the operations it performed, and a command
with the same key performs again only the operations not yet performed. That
rule, the execution of a command as several operations that an array reset
or a JTAG access can cut, and the register arbiter are not modelled. They are
checked by the host crossing unit testbench (planted faults
``replay_skips_all``, ``replay_repeats_writes`` and
``activation_counted_when_sent``) and the top-level case
``host_side_effects``. The beam switching model has the key and the count
for its own commands (schedule, clear, activation, POINTING and a weight
word), one word per edge, but not the other register accesses or the
arbiter.
