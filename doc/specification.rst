Specification
=============

ussuri-bf is an eight-element beamforming channelizer on an LFE5U-85F (grade 8,
CABGA554). Two quad 12-bit converters deliver eight elements at 100 MS/s. Each
element is split by a 16-branch polyphase filterbank and a 16-point real DFT
into eight critically sampled complex subbands at 6.25 MS/s, the Nyquist bin
dropped. Two beams per subband are formed from all eight elements with complex
weights from a double-buffered table of 128 pointings. The beams leave on eight
LVDS data pairs with a clock pair and a frame pair.

All processing runs in the array domain at 100 MHz with one sample per element
per cycle. A polyphase frame is 16 samples (160 ns). Every unit after the
element front end works on the 16-cycle frame schedule, and the output link
carries one frame in one 160 ns slot.

The reference model and the RTL share the arithmetic below bit for bit. The
ports, the registers and the output frame format are given in the Interface, and
the module boundaries in the Microarchitecture.

Arithmetic conventions
----------------------

Every value is a two's complement integer. A requantization from a wide
accumulator ``a`` to ``w`` bits with a right shift of ``s`` is written
``rq(a, s, w)`` and is defined as

.. code-block:: none

   rq(a, s, w) = clamp((a + 2**(s-1)) >> s, -2**(w-1), 2**(w-1) - 1)

where ``>>`` is an arithmetic shift (floor division by ``2**s``). This is
round half up followed by saturation. For ``s = 0`` no rounding constant is
added. A result that was clamped is a saturation event and is flagged in the
status field of the frame header.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Point
     - Format
     - Requantization
   * - converter sample
     - 12-bit two's complement, ``x``
     - none
   * - element stream after DC removal
     - 12-bit, ``y``
     - saturated to 12 bits
   * - prototype coefficient
     - 18-bit, ``h[m]``, ``m`` = 0 to 127
     - generated, below
   * - branch value
     - 18-bit, ``u[p]``, ``p`` = 0 to 15
     - ``rq(acc, 11, 18)``
   * - DFT twiddle
     - 16-bit, ``C[k]``, ``S[k]``, scale ``2**14``
     - fixed table below
   * - subband
     - 16-bit I and Q, ``X[b]``, ``b`` = 0 to 7
     - ``rq(acc, 19, 16)``
   * - weight
     - 17-bit I and Q, sign-extended to 18 bits in the table
     - none
   * - beam
     - 12-bit I and Q
     - ``rq(acc, 16 + shift, 12)``, ``shift`` = 0 to 15 per beam

Converter lanes
---------------

Each element uses two lanes at 600 Mb/s. Lane ``2e`` of a converter carries
bits 11 to 6 of element ``e``'s sample and lane ``2e + 1`` carries bits 5 to 0,
most significant bit first, so one sample takes six bit times (10 ns) on both
lanes at once. The frame clock (FCO) is high for the first three bit times of
each sample and low for the last three. The bit clock (DCO) is a 300 MHz DDR
clock whose rising and falling edges are centred in the bits, a rising edge in
the first bit of each sample.

The following figures are assumed for the converter and board. They set the
default capture constants in the image and the stimulus of the testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - converter pipeline latency
     - 8 sample clocks
   * - first bit of sample ``n`` at the FPGA lane pins
     - ``n * 10 ns + 80 ns + tpd``
   * - ``tpd``, converter A, nominal
     - 4.0 ns
   * - ``tpd``, converter B, nominal
     - 6.5 ns
   * - ``tpd`` drift after calibration
     - within +-0.5 ns
   * - skew of any data lane against its converter's frame clock at the
       IDDRX2F (converter outputs, board, input paths and, for converter B,
       the two edge clock trees of bank 6)
     - within +-0.6 ns
   * - eye closure at the IDDRX2F (converter jitter and duty-cycle
       distortion, bit clock jitter, IDDRX2F setup and hold)
     - 0.6 ns of the 1.667 ns bit
   * - DELAYF step
     - 25 ps, taps 0 to 127
   * - difference between the eye widths of two lanes of one converter
     - within 50 ps
   * - ramp test pattern
     - converter register 0x00D, value 0x0F: every element counts up by one
       per sample, wrapping; value 0x00: normal samples
   * - board sync period
     - a multiple of 16 samples, at most ``2**16`` samples (655.36 us)

Lane training
-------------

Each converter port trains the delay of its frame clock and of every data
lane on its own. A training pass starts by raising ``pattern_request``.
``control`` sets the converter's ramp test pattern through the converter SPI
and raises ``pattern_active`` when the transfer has ended. After
``pattern_active`` and 256 more capture cycles, the nine DELAYF step together
from tap 0 to tap 127, and each lane is watched at every tap for a dwell of 104
capture cycles (69 samples).

Every third capture cycle the last 20 bits of each lane hold two whole
samples for each of six bit rotations, so one rotation matches the lane's
sample boundary whatever the bit alignment, and the frame clock and the lanes
number their rotations alike. A rotation survives the dwell when, for every
pair of consecutive samples, both are the frame pattern ``111000`` (frame
clock), the second is one more than the first modulo 64 (lane ``2e + 1``, low
half), or the second is equal to or one more than the first (lane ``2e``, high
half). The high half of a ramp steps only every 64 samples, so the dwell holds
at least 65 sample pairs (68 at 104 cycles), the fewest for which one rotation
alone survives from any start. A tap is good for
a lane when exactly one rotation survives, and the lane's eye on a rotation is
its longest run of good taps on that rotation.

The frame clock takes the eye, at least 12 taps wide, whose centre is nearest
the frame clock tap of the previous lock (tap 64 after power-on). Each data
lane takes the centre of its own eye on the frame clock's rotation, so it
samples its bits from the same sample as the frame clock. Within the assumed
skew, which is less than half a bit, that is also the lane's eye whose centre
is nearest the frame clock's. An eye cut by tap 0 or tap 127 is centred half
an eye from its inner edge, using half the width of the frame clock's eye when
that eye is uncut and 33 taps otherwise.

Converter B deserializes its frame clock on an edge clock of its own. When
that clock and the lanes' one restart one edge apart (Clock and reset plan,
section Gearing start), the frame clock's words are two bits off the lanes and
no lane has an eye on the frame clock's rotation. The lanes are then scored
again on the rotation two bits later and then on the one two bits earlier,
and the first of the three rotations on which every lane has an eye is
taken. A rotation on which some lane has no run of good taps at all is passed
over. Within the assumed skew a lane's eye two rotations away from the one
next to the frame clock's eye would start at least 112 taps from that eye's
centre, so fewer than 12 of its taps lie on the delay line, and at most one
of the three rotations can hold an eye for every lane. The chosen offset (0,
+2 or -2 bits) then applies to every use of the frame clock in the pass and
in the locked state. The word alignment, the
ramp check and the frame checks take the frame pattern two bits from the
lanes' sample boundary, while the samples and their write times follow the
lanes alone, so the latency is that of a pass without the offset. The offset
is cleared at the start of every pass and by a capture reset, and TRAINING
bit 7 is set when the lock was made on a non-zero offset.

The delays then step back to their own centres, the word alignment is found on
the frame clock with up to five bit slips, and for 128 samples every element
must count up by one from sample to sample. The port drops
``pattern_request``, waits for ``pattern_active`` to fall and 256 capture
cycles more, and checks the frame clock for 1,024 samples before it reports
lock. The ramp is therefore never sent while the converter is locked.

A pass fails when ``pattern_active`` does not rise or fall within 2,048
capture cycles (13.65 us), when the frame clock has no eye of 12 taps or some
lane has none on each of the three rotations, when no word alignment is found,
or when the ramp check or the lock check sees an error. A failed pass is
followed at once by another. TRAINING bits 12:11 give the number of passes of
the latest lock (3 for three or more).

The open eye is 1.667 - 0.6 = 1.067 ns (43 taps), 0.533 ns either side of its
centre. Training places each lane within one step of its centre, and the edge
found on either side adds one more, so 0.483 ns is left on an uncut eye and
0.433 ns on a cut one, where the eye width is taken from the frame clock. A tap
shared by every lane would centre the frame clock only and leave a lane
skewed by ``s`` with ``0.483 - |s|`` ns, which is -0.117 ns at the assumed
skew. The frame clock's centre lies within 33 taps of tap 64 (taps 31 to 97),
because its eyes repeat every 66.7 taps, and a lane's centre lies ``s / 25 ps``
taps from it. The delay line therefore reaches every lane's centre for ``|s|``
up to 30 taps (0.75 ns), which leaves 0.15 ns of range at the assumed 0.6 ns,
and 0.23 ns to half a bit.

.. list-table::
   :header-rows: 1

   * - Lane skew against the frame clock
     - Margin, one tap for all lanes
     - Margin, each lane trained
   * - 0
     - 0.483 ns
     - 0.483 ns
   * - +-0.6 ns (assumed limit)
     - -0.117 ns (fails)
     - 0.483 ns, 0.433 ns on a cut eye
   * - +-0.75 ns
     - -0.267 ns (fails)
     - range of the delay line reached

Sample ``n`` is the sample that both converters take on the reference edge at
``n * 10 ns``. The reference reaches the converters and the FPGA with matched
delay, so the array clock, which is zero-delay to the reference pins, has its
rising edge at the same instants.

DC removal
----------

Each element removes its DC with a first-order estimator of time constant
``2**12`` samples. The state is a signed accumulator ``acc`` of 28 bits,
cleared by power-on, by an array reset and when an epoch is set.

.. code-block:: none

   dc   = acc >> 12
   full = x - dc
   y    = clamp(full, -2048, 2047)
   acc  = acc + full          (only for a valid sample)

The pattern check, when enabled, expects each element's converter samples to
form a ramp, each sample one more than the previous one modulo 4096, and counts
every sample that is not. It observes the samples only and changes nothing in
the datapath.

When DC removal is disabled by register, ``y = x`` and ``acc`` keeps its value.
The estimate is frozen while the element's samples are invalid, and an invalid
sample enters the filterbank as zero.

Polyphase filterbank
--------------------

The prototype is a 128-tap linear-phase lowpass ``h[m]``. It is a windowed
sinc with its -6 dB point at the subband edge, 3.125 MHz, windowed by a Kaiser
window with beta 6.2, scaled so that the rounded coefficients sum to exactly
``2**20`` (the two centre taps take the rounding error) and rounded to 18-bit
integers. The quantized prototype has a gain of -6.02 dB at 3.125 MHz, a
passband ripple of 0.011 dB peak to peak up to 1.5625 MHz and a stopband
attenuation of 63.3 dB from 4.6875 MHz, the frequency whose alias falls in the
central half of the neighbouring subband. The coefficients are written by the project's coefficient
generator, and its committed output is the only source of the values.

In cycle ``p`` of frame ``f`` each element computes branch ``p`` from its
current sample and the samples at the same position in the seven previous
frames:

.. code-block:: none

   acc[p] = sum over k = 0..7 of h[16*(7-k) + p] * y[16*(f-k) + p]
   u[p]   = rq(acc[p], 11, 18)

Here ``y[n]`` is the element stream at sample index ``n``, with ``k = 0`` the
current sample. The window therefore spans samples ``16f - 112`` to
``16f + 15``, the oldest sample meeting ``h[0]``.

Real DFT
--------

The 16-point real DFT keeps bins 0 to 7. Bin 8 (the Nyquist bin) is dropped,
and bins 9 to 15 are the conjugates of bins 7 to 1.

.. code-block:: none

   accI[b] =   sum over p = 0..15 of u[p] * C[(b*p) mod 16]
   accQ[b] = - sum over p = 0..15 of u[p] * S[(b*p) mod 16]
   X[b]    = rq(accI[b], 19, 16) + j * rq(accQ[b], 19, 16)

The twiddles are the integers below (cosine and sine of ``2*pi*k/16`` scaled by
``2**14`` and rounded). Bin 0 has ``Q = 0`` exactly.

.. list-table::
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``C[k]``
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -6270
     - -11585
     - -15137
   * - ``S[k]``
     - 0
     - 6270
     - 11585
     - 15137
     - 16384
     - 15137
     - 11585
     - 6270

For ``k`` = 8 to 15, ``C[k] = -C[k-8]`` and ``S[k] = -S[k-8]``. Any
factorization is allowed in the RTL as long as the accumulators are exact.

A full-scale sinusoid at a subband centre gives a subband amplitude of about
``2**14`` (16376), 6 dB below full scale. A steady full-scale DC input with DC
removal disabled brings bin 0 to its limit (32752 for 2047, -32768 for -2048)
without saturating it. The largest sum of ``|h|`` over one branch is 103330, so
a branch value can never be clamped, and the channel saturation flag comes from
the DFT alone.

Beamformer
----------

Beam ``q`` (0 or 1) of subband ``b`` is the complex sum over the eight elements
of weight times subband sample:

.. code-block:: none

   W[e]  = WI + j*WQ     weight of (bank, beam q, pointing, subband b, element e)
   acc   = sum over e = 0..7 of W[e] * Xm[e][b]
   beam  = rq(Re(acc), 16 + shift[q], 12) + j * rq(Im(acc), 16 + shift[q], 12)

``Xm[e][b]`` is ``X[b]`` of element ``e`` when that element is valid in the
frame, and zero when it is not, so an invalid element is muted in both beams.
The complex product may be computed with three real multipliers, because the
result is exact. The bank and the pointing are those in force for the frame,
taken at its boundary (section Timestamped beam switching) and reported in the
frame header.

Element validity
----------------

A sample is valid when its converter is locked and aligned, the elastic buffer
held the sample when it was released, and the frame clock check passed for the
word that carried it. Validity is decided per converter, so the four elements
of one converter share it. Elements 0 to 3 are converter A's elements 0 to 3,
and elements 4 to 7 are converter B's. An element is valid in frame ``f`` when every sample
of its window (``16f - 112`` to ``16f + 15``) was valid, that is, after 128
consecutive valid samples. The frame header's valid mask carries this flag for
each element, and the beamformer mutes an element that is not valid. The values
computed for an invalid element are never seen at the output, and saturation of
an invalid element's branch values or subbands is not reported.

An element with alignment delay ``d`` takes converter sample ``n - d`` as its
sample ``n``, together with that sample's validity. Samples before the epoch
(``n - d < 0``) are invalid.

The registers LOSS and JOIN of each converter give the sample index of the first
invalid sample of its latest loss and of the first valid sample after its latest
realignment, so the set of valid samples is known exactly from outside. Both read 0 after
power-on and after an array reset, and both become 0 on the release of sample 0
of a new epoch, so that from then on they count in its numbering. A converter that aligns on the new epoch is valid
from sample 0, and one that is not aligned on it is invalid from sample 0 until
the JOIN of its realignment. While both read 0, the converter's aligned bit in
STATUS tells the two apart.

The first missing sample or frame clock error makes the converter's samples
invalid from that sample on, so the element is invalid in the header of the
frame that contains it. The samples stay invalid until the converter has
retrained and realigned at a sync pulse, and the element stays invalid until
its window is full of valid samples again. With the first valid sample ``JOIN``
and alignment delay ``d``, the first valid frame is the smallest ``f`` with
``16f - 112 >= JOIN + d``, the eighth or ninth frame after realignment.

Frame schedule
--------------

The epoch is set by the board sync. The sync cycle ``S`` is the array cycle on
which the registered sync input is first seen high. Sample 0 of the epoch is the
sample taken on the reference edge of cycle ``S``, and frame ``f`` holds samples
``16f`` to ``16f + 15``. Every release, frame and slot is counted from ``S`` in
array cycles, so the position of every sample in the design is fixed by the
epoch alone.

.. list-table::
   :header-rows: 1

   * - Event
     - Array cycle
   * - sync registered
     - ``S``
   * - sample ``n`` released from the elastic buffer
     - ``S + 1 + RELEASE_CYCLE + n``
   * - sample ``n`` enters the filterbank
     - ``S + 1 + FILTER_CYCLE + n``
   * - slot of frame ``f`` starts at the output pins
     - ``S + 1 + SLOT_CYCLE + 16f`` (plus the fixed output path delay)

Cycle ``S + 1`` is epoch cycle 0, from which the constants count, and the
counter ``epoch_cycle`` holds the epoch cycle from epoch cycle 1 on. The
constants are those of the package ``ussuri_pkg`` and are derived in the
Microarchitecture, section Latency budget. The frame timestamp is the
sample index of the frame's first sample, ``16f``, as a 48-bit count. It
restarts at 0 when an epoch is set.

Timestamped beam switching
--------------------------

The host can queue changes of both beams' pointings and of the bank, each to
take effect on a named frame. A switch entry holds a target time ``T``, the
pointing of beam 0 (7 bits), the pointing of beam 1 (7 bits) and a bank. ``T``
is the 48-bit sample index of the first sample of the frame whose beams first
use the entry, so it is a multiple of 16, and frame ``T`` is the frame whose
header timestamp is ``T``. The three fields take effect together on frame ``T``
for both beams and stay in force until the next change.

Timestamps restart at 0 whenever an epoch is set, so every entry also names the
epoch that its ``T`` belongs to. The epoch count is 8 bits wide, cleared only at
power-on, and incremented, wrapping from 255 to 0, each time an epoch is set:
by the first sync pulse after power-on, after the array PLL has locked again or
after an array reset, and by a sync pulse that serves a resync request
(``epoch_start`` in ``control``). The first epoch after power-on is therefore
epoch 1. The count is shown in STATUS bits 23:16 and in the frame header. A
frame carries the count of the epoch it belongs to, and an idle frame carries
the current count.

Frame boundary
~~~~~~~~~~~~~~

The boundary cycle of frame ``f`` is the array cycle whose edge registers the
bank and the pointings that the beamformers take at the start of that frame
(``beam_early`` in ``control``). It is epoch cycle ``FILTER_CYCLE +
FILTER_LATENCY + DFT_LATENCY - 1 + 16f``, which is ``68 + 16f`` with the
constants of ``ussuri_pkg``, and the frame starts at the beamformers on the
next cycle. An epoch has no boundary cycle before the one of its frame 0, and
none is made while no epoch is set. The bank and the pointings in force are
those registered on the latest boundary cycle. The beams of a frame and the
bank and pointing fields of its header are always the values in force for it.

The entry slot takes precedence on a boundary cycle. If it holds an entry, the
entry is applied. Otherwise the held pointing change and the pending activation
are applied, as described under Held changes below.

Queue and entry slot
~~~~~~~~~~~~~~~~~~~~

The queue holds up to 16 accepted entries, kept in increasing ``T``, in two
DP16KD blocks of ``control`` on the array clock. Frame ``F`` runs from its
boundary cycle to the cycle before the boundary cycle of frame ``F + 1``. In
frame ``F`` the head of the queue is compared with the frame number ``F + 1``,
and a head that matches is moved into the entry slot (pointing of beam 0,
pointing of beam 1, bank and a valid flag). The compare and the move are made
in the cycle at phase 8 of the epoch count, the fourth cycle after the
boundary cycle of frame ``F``. SWITCH_HEAD follows a write into an empty queue,
and a move into the slot, within three cycles.

On the boundary cycle of frame ``T`` the slot drives the bank and pointings of
the frame in place of the registers. On the edge that ends this cycle, POINTING
takes the slot's pointings, the slot's bank becomes the bank against which
weight writes are checked, the slot empties and SWITCH_APPLIED counts the
entry. STATUS bit 8 shows the new bank from the next edge, when the frame
starts at the beamformers, as it does after an activation. POINTING and STATUS
bit 8 therefore read the values in force.

The header of frame ``T`` carries the entry's bank and pointings. Its status
bit 5 (switched) is set, also when the entry names exactly the values already
in force, and is clear in every other header, so the host sees on which frame
each of its entries was applied.

Held changes
~~~~~~~~~~~~

A bank activation (a write of ACTIVATE or the host's activate command) is
kept as the pending activation, and a later activation replaces it. On a
boundary cycle whose slot holds an entry it stays pending and is not answered.
On a boundary cycle with an empty slot it takes effect and is answered, also
when it was made in that boundary cycle itself.

A POINTING write is taken into POINTING at once when no entry can reach the
next boundary: while no epoch is set, and while the slot is empty outside the
window that runs from a boundary cycle to the head compare of that frame, or
to epoch cycle 0 of a new epoch that starts before that compare. The
next boundary then applies it, as in a design without switching, and POINTING
reads the written value. A write inside that window, or while the slot holds
an entry, is kept as the held pointing change, and a later write replaces it.
POINTING then reads the pointings in force. The held change is taken into
POINTING in the first cycle outside the window with an empty slot, so it is
applied on the first later boundary that carries no entry. It is never
dropped, also when entries queued after the write are applied before it. A
host that wants a scheduled entry to stay in force therefore does not write
POINTING while the schedule runs.

A pointing change or an activation that falls due on the boundary of an entry
thus takes effect, and an activation is answered, on the first later boundary
that carries no entry, and entries on consecutive frames postpone it further.
OUTPUT_SHIFT is not part of an entry, and a write of it takes effect on the
next boundary as before. An array reset drops the held pointing change.

Bank protection
~~~~~~~~~~~~~~~

A weight write, from WEIGHT_Q or a host weight word, that names a bank named by
a queued entry or by the entry slot is refused, as a write to the bank in force
is, and is counted in WEIGHT_REFUSED. ``control`` keeps a count of the
queued and slot entries that name each bank for this check.

A host weight block is decided whole at its first word (Interface, section
Register map). A host word is also refused while a pending activation names its
bank, so a block cannot be cut by the boundary that activates its bank. The
JTAG master is held from the block's plan, and the executor offers the first
word only when the register port is free, so a JTAG activation or push granted
in the plan cycle is in force before it, a push after its two check cycles. No
name can then be added while the block runs. A clear or a new epoch can only
remove names, and the block has already been written whole or ended at its
refused first word, so neither splits it.

Acceptance
~~~~~~~~~~

Entries are checked one at a time, in the order in which they reach
``control``. An entry is taken in cycle C0 (the cycle in which the register
port grants the write of SWITCH_COMMAND, or in which ``control`` takes the
executor's entry), checked in C1, the cycle after it, and decided in C2. The
epoch, the queue depth, the last queued ``T`` and the frame ``F`` are those of
C1, which is the check cycle. The edge that ends C2 writes an accepted entry
into the queue and updates SWITCH_RESULT and the counts. The register port is
not ready in C1 and C2 (``register_ready`` low), so a second push cannot
replace the entry under test and a read granted after the push returns its
result. When a register push and an entry of the executor arrive in one
cycle, the register push is taken first. The checks are made in the order of
the table, and the first that applies refuses the entry with its code. The
code is given in SWITCH_RESULT bits 2:0 for a push through the registers and
in the answer of a schedule command. SWITCH_REFUSED counts every entry that
``control`` refuses. An entry whose check cycle is epoch cycle 0 or 1 of a
new epoch (``S + 1`` or ``S + 2``) is refused as stale. An entry checked in
the sync cycle ``S`` itself is checked against the old epoch, and when it is
accepted the new epoch flushes it.

.. list-table::
   :header-rows: 1

   * - Code
     - Refusal
     - Condition
   * - 0
     - none, accepted
     -
   * - 1
     - stale epoch
     - no epoch is set, or the epoch named is not the current epoch count
   * - 2
     - not a frame start
     - bits 3:0 of ``T`` are not zero
   * - 3
     - queue full
     - 16 entries are queued (the slot does not count)
   * - 4
     - out of order
     - the queue is not empty and ``T`` is not later than the ``T`` of the
       last queued entry
   * - 5
     - too late
     - ``(T/16 - F) mod 2**44`` is not in ``[L, 2**43)``, with ``L = 2``

``F`` is the frame whose boundary cycle is the latest at or before the check
cycle, and ``F = -1`` before the first boundary cycle of the epoch. A frame
number ``a`` is later than ``b`` when ``(a - b) mod 2**44`` lies in ``[1,
2**43)``. The queue stores ``T/16`` as a 44-bit frame number and makes every
comparison on it in this way. An accepted entry is applied on frame ``T`` and
on no other frame, unless it is flushed or cleared first.

The lead ``L = 2`` follows from the compare and load. The head is compared
once per frame, in the cycle at phase 8 of the epoch count (epoch cycle ``72 +
16F`` in frame ``F``), and a head that matches ``F + 1`` is moved into the slot
on that edge. The latest check cycle in frame ``F`` is epoch cycle ``67 + 16(F
+ 1)``, the cycle before the boundary cycle of frame ``F + 1``, so the entry is
written into the queue on the edge that ends that boundary cycle. The queue's
head is read again and its compare flag settles within four cycles, in time for
the compare at epoch cycle ``72 + 16(F + 1)``, which loads an entry for frame
``F + 2`` into the slot before its boundary. The compare for frame ``F + 1``
is made in frame ``F`` and may come before the check cycle, so an entry for
frame ``F + 1`` could miss its frame and is refused instead. The first frame
of an epoch that an entry can name is frame 1.

The sample index is 48 bits wide and wraps after ``2**48`` samples, 32.6 days
at 100 MS/s. Because every comparison looks only at the difference modulo
``2**44``, entries keep their order across the wrap. An entry more than
``2**43`` frames (16.3 days) ahead of frame ``F`` reads as one in the past and
is refused as too late.

New epoch and other events
~~~~~~~~~~~~~~~~~~~~~~~~~~

A new epoch flushes the queue and the slot, because their ``T`` name frames of
the old time base.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the queue and the slot
   * - new epoch (``epoch_start``)
     - queue and slot flushed, and the entries flushed (queue and slot) are
       added to SWITCH_FLUSHED; EVENTS bit 12 set when there were any; epoch
       count incremented
   * - periodic sync on the epoch, sync off the epoch
     - none
   * - converter loss, retrain and rejoin
     - none; the entries apply on their frames, with the invalid elements
       flagged in the header
   * - array reset
     - queue and slot emptied, not counted in SWITCH_FLUSHED; the held
       pointing change is dropped; SWITCH_APPLIED, SWITCH_REFUSED,
       SWITCH_FLUSHED, the epoch count and POINTING keep their values
   * - host port reset, or unit reset of the crossing to the host port
     - none; a command in flight is completed by its retransmission
       (Interface, section Side effects)
   * - output reset
     - none
   * - clear (host command ``0x0A`` or SWITCH_COMMAND bit 1)
     - queue and slot emptied, not counted in SWITCH_FLUSHED; an entry whose
       boundary cycle is the cycle of the clear still takes effect
   * - POINTING write or activation due on an entry's boundary
     - the entry is applied, and the change is held (section Held changes
       above)
   * - weight write to a bank named by a queued entry or the slot
     - refused (section Bank protection above); the queue is unchanged

After an array reset no epoch is set until the next sync pulse sets a new one,
so every entry that names the old epoch is refused as stale from the reset on.

Power monitor flags
~~~~~~~~~~~~~~~~~~~

The power monitor needs no change for switching. Word 2 of a result set
already flags a period in which a frame's pointing of either beam (bit 17) or
its bank (bit 16) differs from the period's first frame (section Power
monitor), and a change inside a period does not end it. A switch that changes
a pointing or the bank inside a period therefore sets the flag of that period.
A switch on the first frame of a period sets neither flag, unless a later frame
of the period differs again, and an entry that names the values in force sets
none.

Host responsibilities
~~~~~~~~~~~~~~~~~~~~~

The queue checks each entry against the frame at the boundary and against the
last queued entry, but it does not know what a bank holds. The host loads a
bank completely before it queues a switch to that bank, because weight writes
to a bank named by the queue are refused. An entry that should leave the bank
unchanged names the bank in force. The host keeps its entries in increasing
``T`` within one epoch, waits for room when 16 are queued, and sends entries
far enough ahead that they reach ``control`` at least two frames before their
frame. After an array reset or a new epoch it reads the epoch count from STATUS
and schedules afresh.

Growth estimate
~~~~~~~~~~~~~~~

The beamformers and ``control`` may grow by a tenth at most, taken together.
Both the growth and its baseline are counted one way, each unit synthesized
alone by ``scripts/unit_cells.py`` with the same modules in the unit at both
commits. The JTAG bridge is counted with ``control``, because the change
touched it. In release 1.0 (commit f07a8a0) ``control`` has 1,806 cells and
802 flip-flops, the JTAG bridge 160 and 239, and each beamformer 1,353 and
2,306, so the units hold 1,806 + 160 + 2 x 1,353 = 4,672 cells and 802 + 239 +
2 x 2,306 = 5,653 flip-flops. The limit is a tenth of that, rounded down: 467
LUT4 and carry cells and 565 flip-flops. Without the bridge it would be 451
cells and 541 flip-flops. ``scripts/unit_growth.py`` judges the limit in the
``growth`` part of ``make release`` and fails if a file that the utilization by
unit gives to these units is not synthesized with them.

Release 1.0 set a limit of 381 cells and 543 flip-flops from the floorplan's
utilization by unit counted by instance name (3,810 cells and 5,435
flip-flops), which gave ``control`` about half its size alone. Counted by
source file and connections (Floorplan, section Utilization) the same units
hold 4,990 cells and 5,541 flip-flops in release 1.0, and a unit's routed
share moves by about 150 cells from one placement to the next. Both routed
figures are reported beside the limit and neither is judged.

The estimate counts one cell per bit of a carry chain or of a two-way select,
about 0.7 cells per bit of an equality compare, about half a cell per data bit
added to the read multiplexer, and a LUT RAM of 16 words as four cells and one
RAM write cell per four bits. A register loaded from one source costs no cell.

.. list-table::
   :header-rows: 1

   * - Item
     - LUT4 and carry
     - Flip-flops
   * - queue storage, 16 entries of 59 bits (frame number, two pointings,
       bank) in 15 LUT RAMs of 16 x 4 (and 15 RAM write cells)
     - 60
     - 0
   * - read and write pointers (4 bits each), depth (0 to 16), full and empty
     - 17
     - 13
   * - last-T register, 44 bits
     - 0
     - 44
   * - entry register and the select between a register push and a host
       entry (48-bit ``T``, 15 setting bits, 8-bit epoch)
     - 71
     - 61
   * - one shared 44-bit subtractor, its operand select (last ``T`` or frame
       number) and the half-range window
     - 103
     - 2
   * - order of the checks, epoch and frame start checks, reason code and
       SWITCH_RESULT
     - 12
     - 6
   * - head equality compare, 44 bits
     - 30
     - 1
   * - frame number, 44-bit count of the next frame
     - 44
     - 44
   * - entry slot and its select into the frame's bank and pointings
     - 23
     - 17
   * - held pointing change and the hold of the pending activation
     - 4
     - 15
   * - entry counts per bank, two of 5 bits, and the weight refusal
     - 20
     - 10
   * - SWITCH_APPLIED, SWITCH_REFUSED and SWITCH_FLUSHED, 16 bits each,
       saturating
     - 65
     - 48
   * - epoch count
     - 8
     - 8
   * - SWITCH_TIME and SWITCH_SETTING, write decode and read multiplexer
       (181 new read bits)
     - 95
     - 71
   * - header fields in beamformer 0: epoch count and switched, taken at the
       frame start and held to the output
     - 0
     - 18
   * - total
     - 552
     - 358
   * - limit
     - 381
     - 543

The flip-flops fit with 185 to spare, but the cells exceed the limit by 171.
With the queue in block RAM (two DP16KD in 512 x 36 mode, 100 of the 208 blocks
in use) the total is 492 cells, still 111 over. The three largest items, the
shared subtractor with its operand select, the entry select and the read
multiplexer, take 269 cells between them. The 44-bit width of the subtractor,
the compare and the frame number is set by the wrap rule above, and the
registers and counts are those of the Interface. The epoch count and the switched
flag also add 18 flip-flops and about 10 cells to the output framer, and the
decode of the two host commands adds to the host executor, both outside this
limit.

Each unit synthesized alone (``scripts/unit_cells.py``, which runs
``synth_ecp5 -nowidelut`` on the unit with its packages and counts a CCU2C as
two cells, yosys 0.69) gives the figures below for release 1.0 and for the
built design. The queue sits in block RAM, the difference chains are formed as
the complement of ``b + ~T`` so that no inverter stands in front of them, and
SWITCH_TIME and SWITCH_SETTING are write-only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - With switching
   * - ``control``
     - 1,806 cells, 802 flip-flops
     - 2,391 cells, 1,216 flip-flops
   * - ``beamformer`` (one of two)
     - 1,353 cells, 2,306 flip-flops
     - 1,341 cells, 2,324 flip-flops
   * - ``output_framer``
     - 1,583 cells, 899 flip-flops
     - 1,630 cells, 916 flip-flops
   * - ``host_executor``
     - 1,057 cells, 735 flip-flops
     - 1,213 cells, 895 flip-flops

The beamformers and ``control`` together grow by 561 cells against the limit
of 381, and by 450 flip-flops against 543, so the cell limit is missed. The
executor's flip-flops include its command entry register (72). In the routed
design of the release run the utilization by unit gives the figure of the
Release 1.1 record. Of control's growth, the read of the switch registers with
the three counts takes 210 cells and 83 flip-flops, the select of an entry's
frame number between a register push and a host entry 88 cells (the value is
needed in both polarities), and the three 44-bit difference chains 132 cells.

Three attempts were made. The first RTL grew the units by 800 to 880 cells.
The second removed the inverters in front of the difference chains and made
SWITCH_TIME and SWITCH_SETTING write-only. A third read the switch registers
through the main read multiplexer, from copies of the queue state registered a
cycle earlier and with SWITCH_APPLIED and SWITCH_FLUSHED counted a cycle after
their event, and stopped each count at its adder's carry out. It brings
control to 2,322 cells and 1,240 flip-flops, a growth of 492 cells, and it
deepens the deepest path into ``register_read_data`` by one LUT level. It was
not placed and routed and is not in the built design. Forms that cost more
were also measured: a single subtractor shared by the order and too-late
checks (14 cells more, and not exact, since an entry later than the last
queued one can still lie beyond the half-range window of ``F``), a frame count
with an equality compare in place of the head's adder (126 more), a select of
the switch registers on address bits 3:0 behind a registered range decode (91
to 159 more) and a head compare on the sign and the two low bits of the
difference (31 more). One saturating incrementer cannot serve the three
counts, because an entry can be applied on the edge that refuses another. A
trivial change of the source moves the figure by about 6 cells.

Latency
-------

Latency is measured from the first bit of the first sample of a frame at the
converter lane pins to the end of the last bit of that frame's slot at the
output pins. It must be below 2 us, and after every reset and resync the output
slot of sample index ``n`` must leave at exactly the same time relative to the
reference edge of sample ``n``. The input-pin figure moves only with the
converter's own ``tpd`` drift.

The worst case is taken with the largest element alignment delay (15 samples)
and the smallest converter ``tpd``. The budget is derived stage by stage in the
Microarchitecture, section Latency budget, and the measured figure is recorded
with each simulation run.

Sync, alignment and resync
--------------------------

The first sync pulse after a converter is locked aligns it. The array side of
the elastic buffer samples the converter's write count on the capture phase held
for that converter and takes the entry that is ``SAMPLE_OFFSET`` writes after
the sampled count as sample 0. The capture phase and the sample offset of each
converter are constants of the image, derived from the assumed converter timing
above and loaded into their registers at power-on. The host may pin other values
before the first alignment. Both are held through retrains, array resets and
resyncs, so the two converters' elements always enter the filterbank on the
same sample index. The phase measured by the four samplers is used only for the
phase alarm, which is raised while a write edge lies in either quarter cycle
next to the held phase, that is, within at most 2.5 ns of its sampling instant.
At the constants below no write comes that close within the assumed drift.

The constants follow from where the buffer writes fall within the array cycle.
The last bit of a sample is caught 10.83 ns after its first bit reaches the
pins, the IDDRX2F word follows 3.33 or 6.67 ns later and three registers add
20 ns, so each sample is written 34.17 or 37.5 ns after its first bit arrives.
Two writes fall in every 10 ns, leaving a gap of 6.67 ns between them. The
capture phase is the quarter cycle that lies in this gap farthest from both
writes, and the sample offset counts the writes after that sampling instant up
to sample 0.

.. list-table::
   :header-rows: 1

   * - Converter
     - ``tpd``
     - Writes, modulo 10 ns
     - Capture phase
     - Sample offset
     - Distance to the nearest write
   * - A
     - 4.0 ns
     - 1.50 and 8.17 ns
     - 2 (180 degrees)
     - 11
     - 3.17 ns, 2.67 ns at 0.5 ns drift
   * - B
     - 6.5 ns
     - 0.67 and 4.00 ns
     - 3 (270 degrees)
     - 11
     - 3.17 ns, 2.67 ns at 0.5 ns drift

These figures use ideal clock trees. With the routed delays of the clock paths
(Clock and reset plan, section Capture phase margin) every write lies 0.25 ns
later against the array clock, and the write pointer reaches the samplers up to
1.37 ns after its clock edge. No write crosses a sampling instant, so the
constants hold, with 1.88 ns (A) and 2.08 ns (B) between the held instant and
the nearest write as the samplers see it, 1.38 ns and 1.58 ns at 0.5 ns of
drift. The device's clock insertion delays that the router does not model
shift every write by the same amount, so the constants are checked against the
EDGE_MAP register on the first board and re-derived if a write lies within
2 ns of the held phase.

Each crossing keeps its own copy of CAPTURE_A or CAPTURE_B, so a write of the
register takes effect in the crossing one array cycle after the register
changes (the phase alarm and an alignment use the copy).

For a converter with another ``tpd`` the host pins the phase whose sampling
instant lies in the 6.67 ns gap of the edge map, farthest from both writes, and
the offset that releases sample 0 on its scheduled cycle. Moving ``tpd`` later by
one sample period (10 ns) moves every write by one sample, so the same phase
holds and the offset rises by one.

An alignment takes the write count only from an edge map completed after the
converter locked and after its last failed release (64 array cycles), and
never while that map shows write edges on both sides of the held instant
within a quarter cycle. A sync pulse that comes earlier is ignored for that
converter, which aligns on the next one.

A write edge that drifts across the held sampling instant, past the assumed
drift, moves the held phase out of the gap between the two writes of a pair.
The count sampled there then depends on which divider start phase the last
training met and on the parity of the sync cycle, so no fixed change of the
sample offset by the direction of the crossing lands the rejoin on the held
index. The converter is kept invalid instead, until the host pins it again:

* The crossing tracks on which side of the held instant the nearest write
  edge lies, from every edge map: before it (a write edge only in the quarter
  cycle that ends at the held phase), after it (only in the quarter that starts
  there), or neither. A change from before to after, or back, directly or
  through maps with edges on both sides, is a crossing.
* A crossing sets TRAINING bit 13 and EVENTS bit 10 (A) or 11 (B). From then
  on no sync pulse aligns the converter and its elements stay invalid, through
  retrains, array resets and resyncs, until the host writes its CAPTURE
  register, or a power-on reset. Any write pins the phase again, also one of
  the value held. The host pins the phase that the rule above gives for the
  new edge map, with its offset.
* The side is kept while the converter is unlocked, so a crossing during a
  retrain is found as long as the write edges move less than 1.6 ns
  meanwhile. With the held instant in the 6.67 ns gap, a smaller move can
  neither take a write out of one quarter and another into the opposite
  quarter, nor carry a write across both quarters.
* A crossing while the converter is aligned also changes the occupancy of the
  buffer, so the release stops at the first entry not written in time and
  LOSS gives the first invalid sample.

For example, converter A drifting from its nominal ``tpd`` to 8.0 ns moves its
writes from 1.50 and 8.17 ns to 5.50 and 2.17 ns modulo 10 ns. The write at
5.50 ns has crossed the 180 degree instant, the phase alarm was raised from
about 5.0 ns of ``tpd`` and the loss falls at about 7.5 ns. The gap is now 5.50
to 12.17 ns. Its instant farthest from both writes is 0 degrees (2.17 ns after
the write at 12.17 ns, against 2.00 ns for 270 degrees). At 4.0 ns a write
(1.50 ns) lay between the 0 degree and 180 degree instants of the same cycle,
so the 0 degree offset was one more than the 180 degree one, and no write has
crossed the 0 degree instant since, so the host writes phase 0 and offset 12.

A sync pulse that falls on a frame boundary of the current epoch only checks the
epoch. A pulse on any other sample is counted and flagged in the status, and is
otherwise ignored, unless the host has requested a resync. A requested resync
sets a new epoch at the next sync pulse. All elements are realigned on the new
epoch, their DC estimates are cleared and they are invalid until their windows
refill, the timestamp restarts at 0, and the output domain restarts from the new
epoch. Frames of the old epoch that have not left the output are dropped, and
FRAMES_LOST does not count them. A slot of the old epoch counts there only when
the slot after it was due to start before the sync cycle ``S``, so the counter
shows gaps within an epoch's stream and not the end of an epoch. When the new
epoch falls on an odd array cycle relative to the output clock, the serializer
word is shifted by two bits (3.33 ns), so the pin-to-pin latency is unchanged.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. Every dual-clock buffer is reset as a unit: a reset of either
side holds both sides, and neither side leaves reset until both pointers are
cleared. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - power-on
     - every domain and every configuration register (active bank, pointings,
       output shifts, capture phases and sample offsets, alignment delays)
   * - PLL lock loss
     - every domain; configuration registers keep their values
   * - capture A or B alone
     - that converter retrains, its elements are invalid until it realigns at
       a sync pulse and its windows refill; the other converter and the output
       continue without a gap
   * - array alone
     - datapath state (DC estimates, filter history, epoch, timestamp) restarts
       and configuration registers keep their values; the output sends idle
       frames until the next sync sets the epoch, and the output domain is
       restarted from that epoch; the switch queue is emptied (section
       Timestamped beam switching)
   * - output alone
     - the link restarts with the same latency within 1 us of the end of the
       reset, and the slots not sent whole meanwhile are counted
   * - Ethernet alone
     - the command in flight is dropped; processing and tables are untouched

Converter loss and retrain
--------------------------

Loss of the bit clock is detected by the array-side clock supervisor, and loss
of frame lock by the frame clock check. Either one invalidates the converter's
samples at once, resets its capture domain and starts an unaided retrain. The
other converter keeps flowing. The retrain takes two training passes at most
within the budget, so a first pass that fails is covered. A failed pass is
followed by a restart of the converter's edge clocks and a capture reset
before the next pass begins (Clock and reset plan, section Gearing start), so
that the next pass starts on a fresh gearing start. When converter B's two
edge clocks restart one edge apart, the pass takes the frame clock two bits
off the lanes (section Lane training) and locks without a restart. A
converter that needs a third pass is still retrained without help, but may
take longer than 1 ms. The budget runs from the first invalid sample, or for
a bit clock that stops, from its return.

One pass takes at most 140.00 us at the image's figures (capture cycles of
6.667 ns, dwell 104, settle 16, lock check 1,024 samples):

.. list-table::
   :header-rows: 1

   * - Step of a pass
     - Capture cycles
     - Bound
   * - start
     - 2
     - 0.01 us
   * - request to ``pattern_active``: synchronizers, a converter SPI
       transfer in progress, the other converter's training transfer and this
       one (24 bits at 12.5 MHz, 2.0 us each)
     -
     - 6.10 us
   * - pattern settling
     - 256
     - 1.71 us
   * - sweep of 128 taps (dwell 104, hold 1, evaluation 1, step 4,
       settle 16; the first tap without step and settle)
     - 16,108
     - 107.39 us
   * - scoring of the eyes, with two more rounds of the lane scoring (17
       cycles each) when the lanes are not found on the frame clock's
       rotation
     - 73
     - 0.49 us
   * - return to the lane centres, 127 steps of 5 cycles at most
     - 636
     - 4.24 us
   * - word alignment, six tries of 18 cycles
     - 108
     - 0.72 us
   * - ramp check, 129 samples
     - 194
     - 1.29 us
   * - request dropped to ``pattern_active`` low
     -
     - 6.10 us
   * - pattern clearing
     - 256
     - 1.71 us
   * - lock check, 1,024 samples
     - 1,536
     - 10.24 us
   * - pass
     -
     - 140.00 us

.. list-table::
   :header-rows: 1

   * - Step of a retrain
     - Bound
   * - detection: 64 array cycles without a bit clock toggle and the
       synchronizer, or the first sample with a frame clock error
     - 0.70 us
   * - divider restart and steady clock (16 and 256 array cycles) and the
       capture reset release
     - 2.75 us
   * - two training passes
     - 280.00 us
   * - restart after the failed first pass: the failure flag, its
       synchronizer, the lost state until the capture reset has cleared the
       flag (8 array cycles and one capture cycle), then the divider restart,
       steady clock and capture reset release as above
     - 2.84 us
   * - wait for the next sync pulse: the longest assumed period and one edge
       map window (64 array cycles) needed before an alignment
     - 656.00 us
   * - refill of the filter window: the first valid frame starts 128 samples
       after the sync sample
     - 1.28 us
   * - total
     - 943.57 us, within the 1 ms requirement

A third pass, with its own restart, would end the budget at 1,086.41 us. With
``LANE_TRAINING = 0`` (one tap for all lanes, dwell 128) a pass takes at most
143.3 us and two passes give 950.2 us.

A bit clock gap shorter than the clock supervisor's detection, or lanes that
idle for a few samples, can leave the converter locked. Only the release
fails, on the first sample not written in time, which LOSS then gives. That
release falls on array cycle ``S + 1 + RELEASE_CYCLE + LOSS``, 0.19 us after
the reference edge of sample ``LOSS``. An alignment needs an edge map that was
completed after the lock and after the last failed release (section Sync,
alignment and resync). After a retrain the 64-cycle windows restart at the
lock, so the first map that can be used ends one window after it. After a gap
that leaves the converter locked the windows run on through the gap. The
window in which the release failed can end up to 63 cycles after it and is
discarded, and the next window is the first clean one, so the map that can be
used is in place at most 128 cycles (two windows) after the failed release.
The converter realigns at the latest on the first sync pulse of the epoch
whose sync cycle comes at or after the end of the wait in the table below.

.. list-table::
   :header-rows: 1

   * - Rejoin after
     - Wait counted from
     - Longest wait for a usable edge map
   * - a retrain
     - the lock
     - 64 array cycles, 0.64 us
   * - a gap that leaves the converter locked
     - the failed release of sample ``LOSS``, 0.19 us after its reference edge
     - 128 array cycles, 1.28 us

A write edge that drifts across the held capture phase (section Sync,
alignment and resync) is outside the unaided 1 ms rejoin. The converter stays
invalid until the host writes its CAPTURE register, however long that takes.
The event lies beyond the assumed ``tpd`` drift of +-0.5 ns after
calibration. At the image's constants the nearest write lies 3.17 ns from the
held instant with ideal clock trees, and 1.88 ns (A) or 2.08 ns (B) with the
routed clock delays, so a crossing needs ``tpd`` to move by more than 1.88 ns,
nearly four times the assumed drift. The phase alarm is raised before the
crossing, once a write comes within a quarter cycle (2.5 ns) of the held
instant. The host sees the crossing in TRAINING bit 13 and EVENTS bit 10 (A)
or 11 (B).

A test makes the first pass fail by having the converter model acknowledge
the first test pattern write after the loss without switching to the ramp.
That pass finds no lane eye on the frame clock's rotation and fails at the end
of its sweep, about 115 us after it began. The second pass, after the edge
clock restart and the next write, locks, and TRAINING bits 12:11 read 2.

Snapshot buffer
---------------

The snapshot buffer keeps 4,096 consecutive raw samples of all eight elements,
taken at the same sample indices for every element. A raw sample is the
element's sample after the alignment delay and before DC removal, so raw sample
``n`` of an element with alignment delay ``d`` is converter sample ``n - d``
with that sample's validity. An invalid sample is stored as zero with its valid
flag clear.

The crossing releases converter sample ``m`` on ``epoch_cycle = RELEASE_CYCLE +
m``. The alignment delay presents it as element sample ``m + d`` exactly ``d``
cycles later, and the delay line read, its register and the output register of
the front end add ``FRONT_END_LATENCY`` (3) cycles. The front end therefore
presents raw sample ``n`` on the cycle

.. code-block:: none

   epoch_cycle = RELEASE_CYCLE + FRONT_END_LATENCY + n = FILTER_CYCLE + n

whatever the alignment delay, which is the cycle on which the same sample
enters the filterbank. The index of a raw sample follows the convention of the
frame timestamp, and the first sample of frame ``f`` has index ``16f``. Only
samples with index 0 or more are stored.

An arm (SNAPSHOT_CONTROL bit 0, or the snapshot arm command) is taken on the
first cycle on which no snapshot read command is executing. Taking it increments
the capture number, sets armed, clears complete and cut, and sets FIRST to 0.
Storing starts at the first sample that reaches the buffer on the cycle the arm
is taken or later whose index is a multiple of 8 and, in trigger mode 1, is at
or above the 48-bit trigger index. A trigger index already passed therefore
starts at once. An arm taken while no epoch is set waits for the next epoch and
starts in it by the same rule, at its sample 0 in trigger mode 0. Storing never starts while a snapshot read command
executes. A sample that would start it during the command is passed over, and
storing starts at the first sample after the command that meets the same rule,
so an armed capture whose trigger index falls inside a read starts late and a
read never returns words of two captures. The index of the first stored sample is shown in FIRST,
the buffer stores 4,096 consecutive samples and then shows complete. A new arm
while armed or storing abandons the capture in progress, and the words it wrote
stay in the memory.

Each element has 512 words of eight samples and their valid flags in three
512 x 36 blocks. Word ``w`` of the snapshot read covers element ``w[13:11]`` and
the samples ``FIRST + 2 w[10:0]`` and ``FIRST + 2 w[10:0] + 1``.

.. list-table:: Snapshot read word
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - even sample
   * - 15
     - valid flag of the even sample
   * - 27:16
     - odd sample
   * - 31
     - valid flag of the odd sample
   * - 14:12, 30:28
     - zero

The eight samples of a word are written three cycles after the last of them
reaches the buffer. A word not yet written reads as what the memory holds, which
is zero after configuration or a word of an earlier capture, and a read of a
word on the cycle it is written returns an undefined value. The memory keeps its
contents through every reset.

.. list-table:: SNAPSHOT_STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - armed
     - an arm is taken and storing has not started
   * - 1
     - storing
     - samples are being stored
   * - 2
     - complete
     - all 4,096 samples are in the memory
   * - 3
     - cut
     - the capture ended early, below
   * - 15:8
     - element valid
     - bit ``e`` set when every sample of element ``e`` written so far was
       valid; set at power-on and when an arm is taken
   * - 31:16
     - capture number
     - incremented when an arm is taken, 0 at power-on

The status shows a taken arm three cycles after the cycle on which it was
taken.

.. list-table:: Snapshot buffer events
   :header-rows: 1

   * - Event
     - Effect
   * - capture reset of a converter
     - its elements' samples are invalid and are stored as zero with their
       flags clear; the capture goes on
   * - array reset while armed or storing
     - the capture ends with cut set; the words written stay
   * - new epoch while armed or storing, replacing an epoch in force
     - the capture ends with cut set; the sample on the sync cycle is not
       stored. An arm taken while no epoch is set is not cut by the epoch that
       follows
   * - arm while a snapshot read command executes
     - the arm waits until the command has finished, so one read command never
       mixes two captures; a later arm replaces a waiting one, and an arm
       waiting at an array reset is kept. A waiting arm is not cut by a new
       epoch, and its trigger index counts in the epoch in force when it is
       taken
   * - trigger index or first epoch of an armed capture reached while a
       snapshot read command executes
     - storing starts at the first eligible sample after the command, which
       FIRST shows
   * - Ethernet reset
     - a read in flight is dropped; the capture is untouched
   * - power-on
     - status bits 3:0, capture number and FIRST are cleared and bits 15:8
       set

Power monitor
-------------

The power monitor has 16 integrators, ``k = beam * 8 + subband``. Each adds
``I*I + Q*Q`` of its beam and subband from every beam frame into an unsigned
40-bit sum. A frame adds at most ``2**23`` to an integrator and a period holds
at most 65,535 frames, and ``2**23 * 65,535 < 2**39``, so the sum never
overflows and is not saturated. A beam frame counts when all eight subband
samples of both beams reach the monitor. Idle frames carry no beam output and
are not counted. An invalid element enters the beams as zero, as in the output,
and marks the period.

The integration period is ``N`` frames, the value of POWER_FRAMES (0 is taken as
1). A period ends after frame ``f`` when ``f + 1`` is a multiple of ``N``, so
every full period starts at a frame number (timestamp / 16) that is a multiple
of ``N``. The first period of an epoch starts at its frame 0. A period also ends
early, with the frames it holds, in these cases:

.. list-table::
   :header-rows: 1

   * - Event
     - End of the period in progress
   * - new epoch
     - at once; frames of the old epoch whose last beam sample reaches the
       monitor on the sync cycle or later are not counted, and counting resumes
       with frame 0 of the new epoch
   * - array reset
     - at once; a frame cut by the reset is not counted, and counting resumes
       with frame 0 of the next epoch
   * - write of POWER_FRAMES
     - after the third frame of the epoch whose first beam sample reaches the
       monitor on a cycle after the write; the new ``N`` applies from the next
       frame, whose period ends at the next multiple of ``N``. A later write
       before that restarts the count, and at a new epoch the written ``N``
       applies from frame 0

The write takes effect three frames late because the monitor finds the phase of
the next frame within the new period by a serial remainder of its 44-bit frame
number, which takes 44 cycles.

A bank activation, a pointing change or a switch inside a period does not end
it. A
completed period is published as a result set of 37 words. POWER_STATUS holds
the number of the latest published period, counted from 1 after power-on (0
before the first). A period that ends with its last frame is published 22 cycles
after the last beam sample of that frame reaches the monitor, and one ended by a
new epoch or an array reset within 40 cycles of the sync cycle or the start of
the reset. A period without frames is not published.

.. list-table:: Power result set
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - period number
   * - 1
     - bits 31:0 of the timestamp of the period's first frame
   * - 2
     - bits 15:0: bits 47:32 of that timestamp; bit 16: a frame's bank differs
       from the first frame's; bit 17: a frame's pointing of either beam
       differs from the first frame's; bit 18: an element was invalid in a
       frame
   * - 3
     - number of frames integrated
   * - 4
     - bit 0: bank of the first frame
   * - ``5 + 2k``
     - bits 31:0 of integrator ``k``
   * - ``6 + 2k``
     - bits 7:0: bits 39:32 of integrator ``k``

The result sets are kept in three banks, so the bank being read, the latest
complete set and the set being written are always different. A power read
command takes the latest complete set when it starts, including one completed
on that cycle, and later publications go to the other banks, so one command
reads one period. The integrators and the result sets are cleared only at
power-on.

Converter SPI
-------------

Both converters are configured over one 3-wire SPI bus with a shared clock
(``adc_spi_sclk``) and a shared bidirectional data line (``adc_spi_sdio``), and
one chip select each (``adc_a_spi_cs_n``, ``adc_b_spi_cs_n``). The host starts a
transfer with a write of SPI_COMMAND and follows it in SPI_STATUS (Interface,
section Register map). The converter reset pins are levels set by
CONVERTER_RESET. The SPI engine and these registers are reset only at power-on,
so an array reset does not cut a transfer.

A transfer is 24 bits, most significant bit first: the R/W bit (1 for a read),
W1 and W0 (both 0, one data byte), the 13-bit register address and 8 data bits.
SCLK is the array clock divided by 8 (12.5 MHz, 80 ns) with a 50 % duty cycle
and is low between transfers. The FPGA changes SDIO and the chip select only
with a falling SCLK edge, and the converter samples SDIO on rising edges. Times
below are at the FPGA pins, from the fall of the chip select.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - chip select falls, bit 0 (R/W) driven
     - 0
   * - SCLK rises for bit ``k`` (``k`` = 0 to 23)
     - ``80k + 40`` ns
   * - SCLK falls and bit ``k + 1`` is driven
     - ``80k + 80`` ns
   * - read: SDIO released, the converter drives data bit 7
     - 1280 ns, after the rise of bit 15
   * - read: data bit ``7 - j`` sampled by the FPGA
     - ``1320 + 80j`` ns, the rise of bit ``16 + j``
   * - chip select rises with the last falling edge
     - 1920 ns
   * - chip select high before the next transfer
     - at least 100 ns

A write of SPI_COMMAND while a command waits or is in transfer is ignored and
sets EVENTS bit 9. SPI_STATUS bit 31 is high from the write until the chip
select of that command rises, or until the engine takes it for a write that is
kept in the shadow (below), and the data of a read is in SPI_STATUS bits 7:0
from then on. A replayed SPI_COMMAND is not sent.

Converter training can ask for the converter's ramp test pattern through a
request level per converter from its capture domain. The request counts only
while the array-side clock supervisor sees that converter's bit clock, because
a capture domain whose clock has stopped can leave its request high. The
engine writes the assumed test-pattern register (address ``0x00D``) with
``0x0F`` when the request rises. When it falls, or the bit clock is lost, the
engine writes the register back with the value the host last set. The pattern
is reported active to the converter port from the rise of the chip select that
ends its write.

The engine keeps a shadow of register ``0x00D`` for each converter. It is
``0x00`` at power-on and while CONVERTER_RESET holds that converter in reset,
as the register itself is, and every SPI_COMMAND write of ``0x00D`` that is
taken sets it. Training holds a converter's test-pattern register from its
request until the write that ends the pattern. A host write of ``0x00D`` to
that converter in this time changes only the shadow and is not sent, so it
reaches the converter with the write at the end of training. A host test
pattern, such as the ramp for a self-test with the pattern check enabled,
therefore survives a retrain. Reads of ``0x00D`` and accesses to the
converter's other registers are sent as usual during training, and such a read
returns ``0x0F``.

A training write goes ahead of a waiting command, which is neither ignored nor
flagged, but never cuts a transfer already on the bus. A command that has
waited for one training write goes ahead of the next, so a command waits for
at most one training write and the gaps around it (2.1 us), never for the
whole training, even while a bit clock that comes and goes keeps training
writes due. While a converter is held in reset its pattern is taken as off and
no training write is sent to it, so a standing request is written again after
the reset.

The following converter figures are assumed, like the lane timing above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - SCLK frequency
     - at most 25 MHz
   * - SDIO setup and hold to the SCLK rising edge
     - 2 ns each
   * - SDIO output valid after the SCLK falling edge
     - at most 10 ns
   * - chip select setup and hold to SCLK
     - 2 ns each
   * - test-pattern register
     - address ``0x00D``, ``0x0F`` ramp (each sample one more than the
       previous, wrapping), ``0x00`` normal data

SCLK, SDIO, its output enable and both chip selects leave fabric flops clocked
on the same array clock edge. With ``d`` the largest difference of their
clock-to-pin delays plus board skew, the converter sees 40 ns minus ``d`` of
setup and of hold on every bit and on the chip select, against 2 ns. For a read
the converter output is valid at most 10 ns after the SCLK falling edge reaches
it, and the FPGA samples SDIO in an input flop on the array clock edge that
launches the next rising edge, 40 ns after the edge that launched the falling
one. With ``o`` the clock-to-pin delay of SCLK, ``i`` the pin-to-flop delay of
SDIO and ``b`` the board delay out and back, the read setup margin is
``40 - (o + b + 10 + i)`` ns, and the hold margin is 40 ns plus the converter's
own output hold, because the converter changes SDIO only after the next falling
edge. With an allowance of 15 ns for ``o + i``, 2 ns for ``b`` and 5 ns for
``d``, which is not yet taken from a routed design, the write margins are 33 ns
and the read setup margin is 13 ns at 12.5 MHz, and SCLK runs at half the
assumed limit.
