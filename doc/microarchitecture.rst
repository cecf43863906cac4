Microarchitecture
=================

The design is a chain of units in the array domain fed by two capture domains
and read by one output domain. Every unit after the elastic buffers runs on the
16-cycle frame schedule and has a fixed latency, so the cycle on which a sample
or a frame is at any point follows from the epoch alone.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Clock
     - File
   * - ``ussuri_bf_top``
     - 1
     - all
     - ``rtl/ussuri_bf_top.sv``
   * - ``converter_port``
     - 2
     - capture A or B
     - ``rtl/converter_port.sv``
   * - ``capture_crossing``
     - 2
     - capture and array
     - ``rtl/capture_crossing.sv``
   * - ``element_front_end``
     - 8
     - array
     - ``rtl/element_front_end.sv``
   * - ``clock_supervisor``
     - 2
     - array
     - ``rtl/clock_supervisor.sv``
   * - ``polyphase_filter``
     - 1
     - array
     - ``rtl/polyphase_filter.sv``
   * - ``real_dft``
     - 1
     - array
     - ``rtl/real_dft.sv``
   * - ``beamformer``
     - 2
     - array
     - ``rtl/beamformer.sv``
   * - ``output_framer``
     - 1
     - array and output
     - ``rtl/output_framer.sv``
   * - ``lvds_transmitter``
     - 1
     - output
     - ``rtl/lvds_transmitter.sv``
   * - ``control``
     - 1
     - array
     - ``rtl/control.sv``
   * - ``board_sync_copy``
     - 5
     - array
     - ``rtl/board_sync_copy.sv``
   * - ``jtag_register_bridge``
     - 1
     - JTAG and array
     - ``rtl/jtag_register_bridge.sv``
   * - ``snapshot_buffer``
     - 1
     - array
     - ``rtl/snapshot_buffer.sv``
   * - ``power_monitor``
     - 1
     - array
     - ``rtl/power_monitor.sv``
   * - ``host_port``
     - 1
     - Ethernet, RGMII receive and array
     - ``rtl/host_port.sv``
   * - ``rgmii_receiver``
     - 1
     - RGMII receive and Ethernet
     - ``rtl/rgmii_receiver.sv``
   * - ``mac_receiver``
     - 1
     - Ethernet
     - ``rtl/mac_receiver.sv``
   * - ``mac_transmitter``
     - 1
     - Ethernet
     - ``rtl/mac_transmitter.sv``
   * - ``rgmii_transmitter``
     - 1
     - Ethernet
     - ``rtl/rgmii_transmitter.sv``
   * - ``host_protocol``
     - 1
     - Ethernet
     - ``rtl/host_protocol.sv``
   * - ``command_engine``
     - 1
     - Ethernet
     - ``rtl/command_engine.sv``
   * - ``bus_synchronizer``
     - 2
     - array and Ethernet
     - ``rtl/bus_synchronizer.sv``
   * - ``host_crossing``
     - 1
     - Ethernet and array
     - ``rtl/host_crossing.sv``
   * - ``host_executor``
     - 1
     - array
     - ``rtl/host_executor.sv``
   * - ``register_arbiter``
     - 1
     - array
     - ``rtl/register_arbiter.sv``

Shared constants and types are in the package ``ussuri_pkg``
(``rtl/ussuri_pkg.sv``). The prototype coefficients are in the generated package
``prototype_pkg`` (``rtl/generated/prototype_pkg.sv``), written by the
coefficient generator of the reference model.

Port conventions
----------------

Multi-element ports are packed two-dimensional vectors, outer index first, for
example ``logic [7:0][11:0] sample`` with ``sample[e]`` for element ``e``.
Signed quantities are declared ``signed`` at the point of use. Resets are active
high and named after their domain (``array_reset``). Each unit registers its
outputs, with the exceptions below. ``register_ready`` comes from two
flops outside the array reset, one of which takes the array reset a stage
early from its synchronizer, so an access is taken on the first cycle after
the reset ends. ``epoch_start``, ``sync_on_epoch`` and ``sync_mismatch`` are the AND of
the fabric sync register and flops prepared a cycle earlier, and a few outputs
are gated or selected by ``epoch_start`` in the cycle after the sync cycle
(section Epoch and schedule): ``epoch_set`` and ``frame_bank`` in
``control``, ``aligned``, ``loss_index`` and ``join_index`` in
``capture_crossing``, and ``frame_lost`` in ``output_framer``.

A streaming interface carries ``*_first`` (high on the first cycle of a frame),
the data of that cycle and a per-frame tag. The tag is valid on the cycle
``*_first`` is high and is held until the next ``*_first``. The tag type is
``ussuri_pkg::frame_tag_t``:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Set by
   * - ``epoch_first``
     - 1
     - ``control``, on the first frame of an epoch
   * - ``timestamp``
     - 48
     - ``control``, at filterbank entry
   * - ``idle``
     - 1
     - ``control`` (no epoch)
   * - ``element_valid``
     - 8
     - ``polyphase_filter``
   * - ``channel_saturated``
     - 1
     - ``polyphase_filter``, ORed by ``real_dft``

Epoch and schedule
------------------

``control`` registers ``board_sync`` twice, in its I/O cell and then in the
fabric, and keeps the epoch. Every use of the pulse starts from the fabric
register, so the units learn of a sync cycle ``S`` in ``S + 1``, which is epoch
cycle 0. It broadcasts:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``epoch_set``
     - an epoch is in force; high from ``S + 1`` on
   * - ``epoch_start``
     - one-cycle pulse on ``S + 1`` for a sync cycle ``S`` that sets a new
       epoch
   * - ``sync_on_epoch``
     - one-cycle pulse on ``S + 1`` for a sync cycle that agrees with the epoch
       (every later sync on a frame boundary), and for ``S`` itself
   * - ``sync_mismatch``
     - one-cycle pulse on ``S + 1`` for a sync cycle off the epoch
   * - ``epoch_cycle[47:0]``
     - array cycles since ``S + 1``; it restarts at 1 on the cycle after
       ``epoch_start`` and still holds the old count in the cycle of
       ``epoch_start``
   * - ``filter_first``
     - high when the sample entering the filterbank this cycle has index
       ``16f``; that is, ``epoch_cycle - FILTER_CYCLE`` is a non-negative
       multiple of 16. In the cycle of ``epoch_start`` it can also carry a
       start of the old epoch, which the filterbank drops
   * - ``filter_tag``
     - tag for the frame starting at the filterbank input this cycle

The package holds the schedule constants. ``RELEASE_CYCLE`` is the value of
``epoch_cycle`` on which sample 0 leaves the elastic buffers,
``FRONT_END_LATENCY`` is the fixed front end pipeline, and
``FILTER_CYCLE = RELEASE_CYCLE + FRONT_END_LATENCY`` is the value on which
sample 0 enters the filterbank. ``SLOT_CYCLE`` is the value on which the slot of
frame 0 is launched from the array side.

The output framer, the beamformers, the power monitor and the front ends are
placed far from ``control``. Each takes these pulses from its own copy of the
fabric register (``board_sync_copy``), which is fed from the I/O register and
can be placed beside its loads. A copy repeats ``sync_ready`` and the arming
flops of ``control`` and takes their decodes (``start_wanted``,
``epoch_wanted``) from ``control``, so every output of a copy equals the
signal of ``control`` with the same name in every cycle. The top-level
testbench stops a case on any cycle in which they differ. The registers of
``control`` and of every copy are kept in synthesis, which would otherwise
merge them into one flop. The capture crossings, the filterbank and the
snapshot buffer, placed near ``control``, take the pulses from ``control``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Loads
     - Outputs used
   * - ``output_sync``
     - ``output_framer`` and its sequencer
     - ``epoch_start``, ``epoch_set``, ``sync_mismatch``, and ``frame_bank``
       as the idle bank
   * - ``beam_path[b].bank_sync``
     - beamformer ``b``
     - ``frame_bank``
   * - ``power_sync``
     - ``power_monitor``
     - ``epoch_start``
   * - ``front_end_sync``
     - the eight ``element_front_end``
     - ``epoch_start``

Because ``S`` is seen only in ``S + 1``, the arming flops of ``control`` work
one cycle behind the pulse, from decodes registered a cycle earlier, and every
unit makes up the cycle itself. Whatever a unit did in ``S`` as part of the
old epoch is undone in ``S + 1``, and no decode of the stale ``epoch_cycle`` is
used in ``S + 1``. The table gives what each unit does in ``S + 1``. Every
release, frame, slot, timestamp, snapshot index and resync stays on the array
cycle that the specification's section Frame schedule gives.

.. list-table::
   :header-rows: 1

   * - Unit
     - In ``S + 1``, on ``epoch_start`` or ``sync_on_epoch``
   * - ``control``
     - loads 1 into ``epoch_cycle`` and ``schedule_count``, drops a
       beamformer frame start decoded in ``S`` and its bank boundary,
       decodes no frame start, shows the bank left in force by ``S`` on
       ``frame_bank``, and ends a resync request made before ``S``. A
       filterbank frame start decoded in ``S`` stays on ``filter_first``,
       because a gate there would put the sync register in front of the
       filterbank's coefficient lookup. The arming flops are not cleared by
       the array reset itself but a cycle after it, so a pulse in the last
       cycle before an array reset still reaches the units the reset leaves
       running.
   * - ``capture_crossing``
     - stops the release and drops ``aligned``, blocks the read of that cycle,
       takes the alignment conditions of ``S`` from registers, loads an
       alignment due in ``S + 1`` ahead of the restart, and restores and shows
       the loss and join indices and the valid flag of the cycle before ``S``.
       The alignment pipeline is one stage shorter, so the read pointer is
       loaded on the same cycle as before.
   * - ``element_front_end``
     - restarts its count at 1 and drops the sample released in ``S``, which
       passed the epoch check before the pulse was known.
   * - ``output_framer``
     - loads the phase counter as before (its epoch restart flop is now the
       output copy of the fabric register), drops a frame loss judged in
       ``S`` and does not count an old-epoch slot that starts in ``S + 1``.
   * - ``snapshot_buffer``
     - applies the epoch start to its first stage, which holds ``S``, and sets
       no sample as present from the stale count.
   * - ``power_monitor``
     - cancels the frame in arrival, as its registered copy of
       ``epoch_start`` did before.
   * - ``polyphase_filter``
     - drops a frame start of the old epoch from its frame marker, so no
       ``out_first`` follows it. The rest of that start's work runs unmarked,
       which the DFT does not take, and the next frame start sets the frame
       position, the history age and the valid counts again. The tag that
       ``control`` loaded in ``S`` is read only with a kept frame start.

Capture path
------------

``converter_port`` holds the DCO input, its ECLKSYNCB and CLKDIVF (A on ECLK0
and CLKDIVF L0, B on ECLK1 and CLKDIVF L1, with a second ECLKSYNCB for B's frame
clock as given in the Clock and reset plan), one DELAYF and IDDRX2F per lane and
for the FCO, the bit-slip and 4-to-6 gearbox, the frame lock and the training
engine. It writes one entry per sample into ``capture_crossing``: four 12-bit
samples and a frame-check flag. The gearbox writes each sample in the capture
cycle whose IDDRX2F word holds its last bit, so the bit-slip count does not
change the write time. The two CLKDIVF start phases differ by 3.33 ns, which is
one sample period modulo the 6.67 ns capture clock, so both put the writes at
the same instants within the array cycle. They differ only in which sample of
each pair takes the earlier of the two write delays given in the specification,
section Sync, alignment and resync, and the sample count seen by any phase in
the gap between the two writes is the same. The divider is therefore not
aligned with ALIGNWD. When the bit clock returns, and after every retrain or
capture reset, the clock supervisor stops the edge clock with ECLKSYNCB and
releases CLKDIVF and the IDDRX2F resets inside the stop, so the divider and
every deserializer start on the same edge (Clock and reset plan, section
Gearing start).

Each DELAYF has its own MOVE input, and LOADN and DIRECTION are shared. The
training engine (``converter_training``) runs the pass of the specification,
section Lane training. For the ramp it raises ``pattern_request``, a
capture-domain level that ``control`` synchronizes, and waits for
``pattern_active``, an array-domain level that the port synchronizes. During
the sweep every lane checks its last 20 bits every third cycle, two samples
for each of six bit rotations, keeps one survivor flag per rotation, and at the
end of each dwell the longest run of good taps
of each lane and rotation goes into a table of 54 entries (last tap and length).
After the sweep one scoring pipeline takes the frame clock's six entries and
then each lane's entry on the frame clock's rotation, one per cycle, and per
lane step counters bring every delay back from tap 127 to its own centre.
When some lane has no eye on that rotation, the lane entries go through the
pipeline again on the rotation two bits later and then two bits earlier,
skipping a rotation on which some lane has no run at all. The rotation that
finds every lane sets ``frame_offset`` (0, 1 for two bits later, 2 for two
bits earlier). The frame clock's pattern is compared at all eight shifts of
a 13-bit window, one bit longer than the sample history at its older end,
and the match register takes the four shifts that ``frame_offset`` selects,
so the word alignment, the ramp check and the frame monitoring see the
pattern at the lanes' sample boundary. Because the select is a flop, the
offset adds no logic between the match register and the gearbox's frame
flag. The
parameter ``LANE_TRAINING`` set to 0 trains the frame clock alone and gives its
tap to every lane, without the pattern. The top level uses it until ``control``
drives ``pattern_active``, and passes a dwell of 128 cycles in that case.

A pass that fails does not start the next one. The engine waits in its restart
state until the clock supervisor, which synchronizes ``restart_request``, has
restarted the edge clocks and reset the capture domain. The pass count is
held in flops outside the capture reset, so the pass after the restart
continues it.

.. list-table::
   :header-rows: 1

   * - Port of ``converter_port``
     - Direction
     - Clock
     - Meaning
   * - ``pattern_request``
     - out
     - capture
     - level, high while the pass needs the ramp test pattern
   * - ``pattern_active``
     - in
     - array
     - level, high after the transfer that sets the ramp has ended, low after
       the one that clears it
   * - ``training_status[14:0]``
     - out
     - capture
     - frame clock tap (6:0), frame offset not zero (7), slips (10:8),
       passes (12:11), stable from before ``locked`` rises
   * - ``restart_request``
     - out
     - capture
     - level, set when a pass fails and cleared by the capture reset; the
       clock supervisor restarts the edge clocks on it

``capture_crossing`` is the dual-clock buffer, depth 16, with Gray pointers.
It registers ``capture_phase`` and ``sample_offset`` into local copies, and the
range check of the offset with them, so no path runs from ``control``'s
CAPTURE registers into the release check within one cycle.
When sample 0 is read, the buffer holds ``RELEASE_CYCLE - 3 - offset``
entries, which must lie between 1 and 10, so the crossing serves sample offsets
from ``RELEASE_CYCLE - 13`` to ``RELEASE_CYCLE - 4`` (5 to 14). It refuses any
other offset at the sync pulse and shows the refusal in bit 14 of the TRAINING
register. The occupancy seen by each read is compared with the one two reads
earlier, and a change fails the release at the first entry that was not written
in time, so a bit clock gap of a few samples, far shorter than the clock
supervisor's detection time, invalidates the converter instead of shifting its
samples. A frame clock error is passed on as a loss only after the release of
the entries written before it, so LOSS is exact. ``aligned`` rises with the first
valid sample released after an alignment, requires the converter to be locked,
and falls on any failed release. Its
read side samples the Gray write pointer on four phases of the array clock
(rising edges of ``array_clk`` and ``array_clk_90``, falling edges of both) and
keeps the quarter-cycle edge map. On ``sync_on_epoch`` while the converter is
locked and waiting to align, it sets the read pointer from the write count
sampled on the held capture phase plus the held sample offset, so that the entry
read on ``epoch_cycle = RELEASE_CYCLE + n`` is sample ``n``. The alignment
also needs an edge map completed since the lock and since the last failed
release, no write edges on both sides of the held instant, and no crossing
recorded. The side of the held instant that holds a write edge is kept in
flops that only a power-on reset or a new value of the copies clears, so a
crossing seen across a retrain or an array reset still holds the converter
unaligned, as the specification, section Sync, alignment and resync, gives. A read that finds
its entry missing returns an invalid sample and sets the underrun flag. It never
waits. A reset of either side holds both sides until both pointers are clear.

``element_front_end`` takes one element of the released stream, applies the
alignment delay of 0 to 15 samples, checks the ramp pattern when enabled and
removes DC. An element with alignment delay ``d`` presents converter sample
``n - d`` as sample ``n``, so its data reaches the filterbank ``d`` samples
later and the schedule is unchanged. The output is
``sample`` (12-bit, zero when invalid) and ``sample_valid`` on the cycle
``epoch_cycle = FILTER_CYCLE + n``.

``clock_supervisor`` watches a capture-domain toggle from the array domain,
declares the bit clock lost after 64 array cycles without a change, holds the
capture domain in reset while it is lost and releases it after the divider
restart (16 cycles) and 256 further cycles of steady toggling.

Filterbank and DFT
------------------

``polyphase_filter`` has inputs ``in_first``, ``in_sample[7:0][11:0]``,
``in_valid[7:0]`` and ``in_tag``, and outputs ``out_first``,
``out_branch[7:0][17:0]`` (branch ``p`` of every element in output cycle ``p``
of the frame) and ``out_tag``. It fills ``element_valid`` from a count of
consecutive valid samples per element, 128 or more at the frame's last sample,
and ``channel_saturated`` from its requantization. Its latency is the package
constant ``FILTER_LATENCY`` from ``in_first`` to ``out_first``.

The filterbank pipeline below counts the edges after an input cycle, edge 1
being the one that takes it. The placer can put a row's MULT18X18D cells far
from the rest of the row. The operands and the row's copy of the coefficients
are registered with a multiplier as their only load, and each product is
registered twice, first in the MULT18X18D output register and then in fabric
beside the adder tree, so that the multiply and the route back fall in
different cycles. ``filter_multiplier`` instantiates the cell with only its
output register, clocked by ``array_clk`` with the enable high and the reset
low, and leaves its other settings at synthesis's own values for a multiply.
Rounding and clamping share one edge. The range test compares the sum in half
output steps with the extreme values that still round into the 18-bit range,
so it runs beside the rounding add.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
   * - 1
     - sample, history word, column lookup by branch index in each row
   * - 2
     - operands, and the coefficients again beside the multipliers
   * - 3
     - products in the MULT18X18D output registers
   * - 4
     - products again in fabric beside the adder tree (``addend``)
   * - 5 to 7
     - sums of two, four and eight columns
   * - 8
     - rounded and clamped branch (``out_branch``), saturation flags

``real_dft`` takes the branch stream and the tag and contains both corner turns.
In output cycle ``c`` of a frame it presents subband ``s = c / 2`` of elements
``4g`` to ``4g + 3`` with ``g = c mod 2``, as ``out_subband_i[3:0][15:0]`` and
``out_subband_q[3:0][15:0]``, with ``out_first`` on ``c = 0`` and the tag.
Its latency is ``DFT_LATENCY``.

Beamformer
----------

Each ``beamformer`` takes the subband stream, mutes invalid elements, reads four
complex weights per cycle from the active bank and accumulates elements 0 to 3
and 4 to 7 over two cycles. It outputs ``out_valid`` with ``out_subband[2:0]``,
``out_i[11:0]`` and ``out_q[11:0]`` on the second cycle of each subband, and
``out_first`` with subband 0. The bank, pointing and output shift are taken from
``control`` at ``in_first`` and returned as ``out_bank``, ``out_pointing`` and
``out_shift`` with ``out_saturated``. The weight table has a write port
(``weight_write``, ``weight_bank``, ``weight_pointing``, ``weight_subband``,
``weight_element``, ``weight_i``, ``weight_q``). The beamformer does not refuse
writes; ``control`` does, before the port. Its latency is
``BEAMFORMER_LATENCY``.

The pipeline below counts the edges after one input cycle, edge 1 being the
one that takes it. A subband's outputs leave 12 edges after its second input
cycle, which is 13 cycles after ``in_first``. The subband data wait in
four registers to meet the weights. Each weight block's output register is a
fabric register beside the block, and only the block that was read gives a
non-zero word, so the four blocks of a lane are merged with an OR. The merge and
the pre-adds share one register. The operands are taken by the MULT18X18D
input registers and each product is held in the cell's output register
(``beam_multiplier``, all three on ``array_clk``), so the route into the cell,
the multiply and the route out each have a cycle of their own. The data pre-add
is formed one edge earlier, beside the last data delay, so every operand comes
straight from a register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Weight path
     - Data path
   * - 1
     - read address and block enables
     - muted subband data
   * - 2
     - block read
     - delay
   * - 3
     - block output register
     - delay
   * - 4
     - merge of the four blocks, pre-adds ``wq - wi`` and ``wi + wq``
     - delay, data pre-add ``di + dq``
   * - 5
     - weights in the MULT18X18D input registers
     - operands in the MULT18X18D input registers
   * - 6
     - three products per lane in the MULT18X18D output registers
     -
   * - 7 to 9
     - real and imaginary terms per lane, pairs of lanes, sum of four lanes
     -
   * - 10
     - elements 0 to 3 with the rounding constant, or elements 4 to 7 added
       to them
     -
   * - 11
     - arithmetic shift by ``16 + shift``
     -
   * - 12
     - clamp to 12 bits and outputs
     -

``control`` presents ``frame_bank``, ``frame_pointing`` and ``frame_shift`` for
the frame that starts at the beamformer input on this cycle, with a pending
activation already applied, and updates its active bank on the same edge.

Output
------

``output_framer`` collects both beams for one frame, builds the header and the
check code and writes the 768-bit slot into the frame buffer (EBR, Gray
pointers). The output side reads a slot every 24 output cycles, counted from its
first edge after the data CLKDIVF leaves reset. The array releases that reset on
an even epoch cycle, samples an output-domain toggle on even and odd array edges
over a timed related-clock path, restarts the edge clock on the other array
cycle parity until the divider phase is the design value, and only then starts
the slot counter on an even epoch cycle.
A slot whose frame is not complete in the buffer when the slot begins is sent as
zeros and counted.

``lvds_transmitter`` holds the two ECLKSYNCB and CLKDIVF of bank 3, one for the
data and frame pairs and one for the forwarded clock, the ten ODDRX2F and an
``edge_clock_start`` sequencer per edge clock, which releases the divider and
the serializers inside a stop of the edge clock. It shifts the serializer word
by two bits when the epoch is odd. Which edge clock
index each pair of cells gets is given in the Clock and reset plan, section Edge
clocks and dividers.

Register port
-------------

``control`` has a register port in the array domain. Two masters reach it
through the register arbiter: the JTAG register bridge, which carries requests
from the device's JTAG port (user register ER1) by a toggle handshake, and the
host executor. The arbiter gives JTAG the priority, holds it while the host
writes a weight block, and registers the granted access for one cycle before
it reaches ``control``, so a read returns its data three cycles after the
grant. The bridge's scan format and outcomes are given in the JTAG register
bridge document. The testbench drives the JTAG master's side directly by
forcing the request nets of the bridge instance.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``register_request``
     - in
     - request this cycle, taken when ``register_ready`` is high
   * - ``register_write``
     - in
     - write (1) or read (0)
   * - ``register_address[15:0]``
     - in
     - word address
   * - ``register_write_data[31:0]``
     - in
     - write data
   * - ``register_ready``
     - out
     - low from the first edge after the array reset is asserted (from the
       edge that takes a RESET write of bit 2) until the reset ends, and in
       the two cycles of a switch entry check; a request is taken on every
       edge that it meets with ready high
   * - ``register_read_valid``
     - out
     - read data valid, two cycles after ``control`` takes the request (three
       after the arbiter grants it)
   * - ``register_read_data[31:0]``
     - out
     - read data

The domain reset requests come from the RESET register (Interface, section
Register map). The array reset that it causes does not clear the configuration
registers of ``control``.

Host path
---------

Commands from the host port reach the array domain through ``host_crossing``,
which holds a command FIFO (Ethernet to array) and an answer FIFO (array to
Ethernet). ``host_executor`` takes the commands one at a time and reaches
``control``'s register port through ``register_arbiter``, beside the JTAG
register bridge. Weight blocks, activations and the snapshot and power reads
go to their units directly.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - File
   * - ``host_crossing``
     - Ethernet and array
     - ``rtl/host_crossing.sv``
   * - ``host_executor``
     - array
     - ``rtl/host_executor.sv``
   * - ``register_arbiter``
     - array
     - ``rtl/register_arbiter.sv``

Entries
~~~~~~~

Both FIFOs carry 36-bit entries. Bit 35 marks the last entry of a command or
an answer, bits 34:32 give the kind and bits 31:0 the data. A command is its
key, its header, its address and then its data words. An answer is its header
and then its data words.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Kind
     - Data
   * - command
     - 0 key
     - session number in 31:16, sequence number in 15:0
   * - command
     - 1 header
     - opcode in 31:24, word count ``n`` in 15:0
   * - command
     - 2 address
     - address field of the request
   * - command
     - 3 data word
     - one data word of the request
   * - answer
     - 0 header
     - result in 31:24, word count in 15:0
   * - answer
     - 3 data word
     - one word of the response

Crossing
~~~~~~~~

Each FIFO is 512 entries deep in one DP16KD of 512 × 36. Pointers are 10-bit
binary counters whose Gray copies are registered before they cross and pass two
synchronizer flops. The command read pointer and the command count are
converted back to binary in a landing register, and the other pointers are
compared in Gray code (below). A write waits three cycles in a pipeline before
it reaches the memory, and it is dropped if the writing side has stopped running by then (see the Clock and
reset plan, section Crossings). The read side registers the memory output once
more in the fabric, so an entry is offered from a fabric register one cycle
after the memory read. The command FIFO also publishes a count of complete
commands, one cycle after the pointer of their last entry, and offers the
entries of a command only after that count shows it. The executor therefore
never waits for the Ethernet side inside a command.

Both flags that gate a port on its way to the other unit are registers. The
command FIFO's space flag is formed from the previous cycle's counts and asks
for two free entries, so the pointer subtraction is not in the command
engine's ready path. It can stop the writer at 511 entries, but a command has
at most 365 entries and the engine sends the next command only after the
answer, so the FIFO never fills in use. On the array side the offer (an open
command, or a complete command not yet taken) is loaded from the next values of
its terms, so it equals the compare of the counts in every cycle and the
compare is not in the path into the executor.

The read enables and the answer FIFO's ready are decided by flags in the same
way, so no pointer compare lies between a register and a clock enable. Each
read side holds ``answer_pending`` or ``command_pending``, the compare of the
landed write pointer with the read pointer, and the array side holds
``answer_space``, the compare of the accepted count with the landed read
pointer. Each flag is loaded with the compare for the next cycle. The compare
is made in Gray code, against the second synchronizer stage and flops that
hold the codes of the local pointer and of its successor, and the read enable
or the take only selects between the two. The far pointer therefore needs no
conversion to binary on these paths, and the flag equals the compare of the
binary pointers in every cycle. Each side also keeps the decode of its Run
state in a flop set with the state (``ethernet_run``, ``array_run``), so each
port gate reads that flop and the synchronized domain reset. The Ethernet
side's port flags leave with the Run flop and ``ethernet_reset`` only, and the
host port gates them with its own synchronizer of ``ethernet_reset``
(``host.engine_reset_synchronizer``), so the crossing's synchronizer is not
routed to the command engine (Clock and reset plan, section Resets).

A port takes an entry on a clock edge where its valid or write input and its
ready output are both high. ``command_ready`` and ``answer_valid`` are low
while ``ethernet_reset`` is high or the Ethernet side is not in Run, and
``command_valid`` and ``answer_ready`` are low while the array side is not in
Run or its reset is held.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Clock
     - Meaning
   * - ``ethernet_reset_request``
     - in
     - async
     - board reset, Ethernet PLL unlocked or RESET bit 4
   * - ``ethernet_reset``
     - out
     - Ethernet
     - reset of the Ethernet domain, asserted with the request, held until the
       handshake is in Clear
   * - ``command_ready``, ``command_write``, ``command_entry[35:0]``
     - out, in, in
     - Ethernet
     - command FIFO write
   * - ``answer_valid``, ``answer_entry[35:0]``, ``answer_read``
     - out, out, in
     - Ethernet
     - answer FIFO read, first word fall-through
   * - ``crossing_running``
     - out
     - Ethernet
     - Ethernet side in Run; the host port gates it with its own
       synchronized ``ethernet_reset``, starts a command only while the result
       is high and drops its command when it falls
   * - ``array_reset``, ``power_on_reset``
     - in
     - array
     - domain reset and power-on reset, as in ``control``
   * - ``command_valid``, ``command_head[35:0]``, ``command_read``
     - out, out, in
     - array
     - command FIFO read, first word fall-through
   * - ``answer_write``, ``answer_entry_in[35:0]``, ``answer_ready``
     - in, in, out
     - array
     - answer FIFO write
   * - ``crossing_clear``
     - out
     - array
     - array side out of Run or its reset held; the executor drops its command

The unit reset is the four-phase handshake of the Protocol models document,
section Bank activation pipeline. The handshake flops (state, ``request``,
``acknowledge``, ``need`` and their synchronizers) are cleared only by the
power-on reset, which is synchronized to ``ethernet_clk`` inside the unit. The
Ethernet side takes its domain reset from a flop that is set asynchronously
by ``ethernet_reset_request`` and released on the first edge where the request
synchronizer has released and the Ethernet side is in Clear. The array side
takes ``array_reset`` through a similar flop, released once the array side has
left Run. Each side sees the other's handshake level and its own held reset
through two flops. It clears its pointers, its write pipeline and its read
registers on the edge that moves it into the far side's Clear phase, and its
pointer synchronizers read zero whenever it is not in Run. Only their second
stages and converted counts are cleared, and their first stages sample on
every edge. A domain reset of
either side therefore always runs the whole handshake, and ``crossing_clear``
stays high from the array side's first step out of Run until both sides run
again.

Executor
~~~~~~~~

The executor reads a command's key, header and address, checks the request in
one more cycle and then executes it. The key, the header and the address are
taken one per cycle and the data words one per cycle, held back only by the
arbiter or by the weight refusal.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Execution
     - Answer
   * - ``0x01`` register read
     - ``n`` reads from the address up through the arbiter
     - header and ``n`` words
   * - ``0x02`` register write
     - one write per data word, at consecutive addresses
     - header
   * - ``0x03`` weight block write
     - one word per cycle on the host weight port of ``control``; the word
       index is address bits 13:0 plus the word number, split into element
       (13:11), part (10), pointing (9:3) and subband (2:0), with the bank
       from bit 31 and the beam from bit 30
     - header, after the last word has been offered
   * - ``0x04`` activate bank
     - ``host_activate`` with address bit 0, then wait for ``activation_done``
     - header, after the boundary
   * - ``0x05`` snapshot arm
     - writes of SNAPSHOT_TRIGGER_LOW and SNAPSHOT_TRIGGER_HIGH when ``n`` is
       2, then a write of SNAPSHOT_CONTROL with bit 0 set and address bit 0 as
       the trigger mode, then wait until the capture number of the snapshot
       status changes
     - header, when the arm is taken
   * - ``0x06`` snapshot read
     - ``snapshot_read_busy`` high for the command; from its third cycle on it
       waits for ``snapshot_storing`` low, then one read per cycle; words
       past 16,383 read as zero without a read
     - header and ``n`` words
   * - ``0x07`` power read
     - ``power_read_start``, then one read per cycle; words past 36 read as
       zero without a read
     - header and ``n`` words
   * - ``0x08`` status
     - reads of STATUS, EVENTS, SYNC_MISMATCH, FRAMES_LOST, WEIGHT_REFUSED,
       REPLAYED and HOST_COUNTERS_0 to 7
     - header and 14 words

The result is 3 (bad request) for an unknown opcode, a word count over 362, a
register range past ``0xFFFF``, a weight block of no words or past word
16,383, an arm with a word count other than 0 or 2, data words where the
opcode has none or none where it needs them, and an entry of the wrong kind.
A bad command is not executed, except that a write whose data words turn out
to differ from its word count keeps the words it wrote before its last entry
arrived. Otherwise the result is 2 (refused) for a refused weight block, 4
(replayed) for a replay that skipped an operation and 0 (done) for anything
else, in that order of precedence.

The executor keeps the key of the last command that passed its checks and a
9-bit count of that command's operations done, both cleared only by the
power-on reset. A new key loads the count with zero. The decision to take a
key (``key_take``) and each counted operation (``operation_done``) come from
logic that the array reset clears asynchronously. Each is registered first in
one flop outside that reset (``take_pending``, ``count_pending``), with a copy
of the command key (``take_key``), and the key and count are written from
these flops on the next edge. A reset inside the setup window of the first
edge can only settle the single flop one way, so the key is taken or counted
whole, one cycle later than the decision. The count steps on
``host_taken`` from the arbiter, which follows from the slot flop that took a
counted register access (``host_counted``, which a status read and a repeated
read do not carry), on ``host_weight_landed``, the flop in ``control`` that
decides the table write of a host weight word, and on the
``activation_done`` that answers the activation. The request fields
(``host_write``, ``host_address``, ``host_write_data``, ``host_replay``,
``host_counted``) and the weight fields (``host_weight_bank`` to
``host_weight_value``) are cleared only at power-on and change only when a
request or a word is raised, so they are steady on every grant and landing
edge and only ``host_request`` and ``host_weight_write`` are cut by the array
reset. None of these look at
``crossing_clear``, because an operation handed over before a unit reset still
takes effect. A replay loads ``skip_left`` with the count, and while it is not
zero each operation is skipped: a write or a weight word is consumed without a
request, a register read is issued with ``host_replay`` high and not counted,
an activation or an arm goes straight to the answer. ``replay_command`` pulses
once for a replay with a count above zero.

From its plan to its last word a weight block raises ``host_weight_block``,
which holds the JTAG master off the register port.

A weight block is refused as a whole when ``host_weight_refused`` is high for
its first word, and ``control`` counts one refusal. ``control`` refuses a host
word also while a pending activation names its bank (``host_bank_named``), so a
JTAG activation written before the block cannot take effect in its middle. A
JTAG access granted in the plan cycle reaches ``control`` a cycle later through
the arbiter's slot, and a push is decided two cycles after that. The executor
therefore offers the first word only once ``host_ready`` has been high in
``WEIGHT_WRITE`` (``weight_settled``), which costs no cycle when the port is
idle and at most three otherwise. A refusal of a later word cannot then come
from the ports. One would still end the block, so no word reaches a bank in
use.

``control`` takes ``host_activate`` like a write of ACTIVATE, on the edge that
ends its cycle, and raises ``activation_done`` for one cycle after the edge on
which a pending activation took effect. The executor ignores
``activation_done`` in the cycle of ``host_activate`` and the next, which
belong to an activation that was already pending. It holds the next command
until the answer, which changes nothing because the host port has one command
outstanding (see the Protocol models document, section Results). Without an
epoch there is no frame boundary, so an activation stays unanswered until an
epoch is set or a reset drops it.

The executor takes command entries through a two-entry register slice.
``fifo_read`` is high while the slice's spare register is empty, so it comes
from a flop, and the executor's decode only selects between the slice's two
registers. The crossing is placed near the host port and the executor near
``control``, and without the slice the take of an entry ran from one to the
other and back within a cycle. The slice adds one cycle before the first
entry of a command and empties with every ``crossing_clear``, after which the
crossing's FIFO is cleared in any case.

An array reset clears the executor except for the key, its count, the two
pending flops and the command key. A unit reset
(``crossing_clear``) drops the command in execution without an answer,
empties the answer queue and stops a weight block. If the command was an
activation waiting for its boundary, ``host_activate_cancel`` pulses, and
``control`` drops its pending activation unless it took effect on the same
edge. Weights already written and the active bank are kept. Answers leave
through an eight-entry queue, and a read is issued only while the queue has room
for its data and for every read still in flight.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``fifo_valid``, ``fifo_head[35:0]``, ``fifo_read``
     - in, in, out
     - command FIFO (the crossing's ``command_valid``, ``command_head`` and
       ``command_read``)
   * - ``answer_write``, ``answer_entry[35:0]``, ``answer_ready``
     - out, out, in
     - answer FIFO
   * - ``crossing_clear``
     - in
     - unit reset of the crossing
   * - ``host_request``, ``host_write``, ``host_address[15:0]``,
       ``host_write_data[31:0]``, ``host_replay``, ``host_counted``
     - out
     - register master, request held until ``host_ready``; ``host_replay``
       marks a read repeated by a replay, ``host_counted`` an access that
       counts as an operation
   * - ``host_weight_block``
     - out
     - a weight block is being written, JTAG is held
   * - ``host_ready``, ``host_read_valid``, ``host_read_data[31:0]``
     - in
     - from the arbiter
   * - ``host_taken``
     - in
     - from the arbiter, high for one cycle after the slot took a counted
       access
   * - ``replay_command``
     - out
     - one pulse per replayed command, counted in REPLAYED
   * - ``host_weight_write``, ``host_weight_bank``, ``host_weight_beam``,
       ``host_weight_element[2:0]``, ``host_weight_part``,
       ``host_weight_pointing[6:0]``, ``host_weight_subband[2:0]``,
       ``host_weight_value[16:0]``
     - out
     - one weight word per cycle
   * - ``host_weight_refused``
     - in
     - the word offered in this cycle names the bank in use
   * - ``host_weight_landed``
     - in
     - high for one cycle after ``control`` took a word for the table
   * - ``host_activate``, ``host_activate_bank``, ``host_activate_cancel``
     - out
     - activation and its withdrawal
   * - ``activation_done``
     - in
     - a pending activation took effect
   * - ``snapshot_read_enable``, ``snapshot_read_word[13:0]``,
       ``snapshot_read_busy``
     - out
     - snapshot buffer read, data three cycles after the enable
   * - ``snapshot_read_data[31:0]``, ``snapshot_capture[15:0]``,
       ``snapshot_storing``
     - in
     - read data, the capture number (status bits 31:16) and storing (status
       bit 1)
   * - ``power_read_start``, ``power_read_enable``, ``power_read_word[5:0]``
     - out
     - power monitor read, data two cycles after the enable
   * - ``power_read_data[31:0]``
     - in
     - read data

Register arbiter
~~~~~~~~~~~~~~~~

``register_arbiter`` joins the JTAG bridge and the executor on ``control``'s
register port, with the signals of the Register port section for each master.
JTAG has fixed priority except during a host weight block: ``jtag_ready`` is
``register_ready`` without the hold, which is ``host_weight_block`` taken a
cycle late through a flop of the arbiter and also goes to the bridge as
``jtag_hold``, so that its request waits instead of being refused, and
``host_ready`` is ``register_ready`` with no JTAG request granted in the
cycle and the slot register empty, so the executor passes at most one access
every two cycles. The grant is combinational, because both masters count a
request as taken on the edge that ends a cycle with ready high. The granted access is
registered and reaches ``control`` one cycle later, which keeps the path from
either master out of ``control``'s decode, so a read returns its data three
cycles after its grant. The register is cleared only at power-on: a write
granted just before an array reset is held and reaches ``control`` in its
first ready cycle, and a read held that way is dropped, because both masters
give up a read at an array reset. Every access is one cycle, so accesses are
atomic, and a host command of several accesses may have JTAG accesses between
them. ``register_replay`` is ``host_replay`` of a host access.

The array reset clears ``host_request`` asynchronously, so the slot's request
bit is the only flop that samples the host grant. ``register_ready`` and the
hold come from flops, so every flop that takes an access on an edge sees one
ready there, and the slot releases exactly the access that ``control`` takes.
The other fields of the slot load while it is empty or takes a JTAG access, from the executor's fields that the reset leaves alone, and
``host_taken`` is decoded from the slot itself (its request bit newly set with
a counted host access in it). A reset in the setup window of a grant edge
therefore leaves the access in the slot and counted, or neither (Clock and
reset plan, section Resets). The owner of each read is kept for the two cycles of ``control``'s
read latency, and ``register_read_valid`` and the read data go to that master
only.

Latency budget
--------------

The budget follows sample 0 of frame 0, from its first bit at the lane pins to
the end of the last bit of its slot, at the package constants
``RELEASE_CYCLE = 18``, ``FRONT_END_LATENCY = 3``, ``FILTER_LATENCY = 8``,
``DFT_LATENCY = 40``, ``BEAMFORMER_LATENCY = 13`` and ``SLOT_CYCLE = 112``. The
first bit of sample 0 reaches the pins at ``80 ns + tpd`` after the reference
edge of cycle ``S``, and every later step is counted in array cycles from ``S``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Reached at
   * - lane pins to buffer write (deserializer, gearbox, three registers)
     - 3.75 at most
     - ``S + 11.75 + tpd/10 ns``
   * - buffer write to release (synchronizer and margin)
     - to ``RELEASE_CYCLE``
     - ``S + 19``
   * - alignment delay
     - 0 to 15
     - data of sample ``-d`` released at ``S + 19 - d``
   * - front end (delay line read, pattern check, DC removal)
     - 3
     - ``S + 22``, filterbank entry
   * - filterbank, branch 0 out
     - 8
     - ``S + 30``
   * - frame accumulation and DFT with both corner turns
     - 40
     - ``S + 70``, subband 0 of elements 0 to 3
   * - beamformer
     - 13
     - ``S + 83``, subband 0 of both beams
   * - framer collection, header, check code and frame buffer
     - 30
     - ``S + 113``, slot start at the pins
   * - slot
     - 16
     - ``S + 129``, last bit at the pins
   * - output path (ODDRX2F, edge clock, pad)
     - under 0.5
     -

The pin-to-pin latency is therefore ``1290 ns - 80 ns - tpd + 10 d`` plus the
output path delay. At the smallest ``tpd`` (3.5 ns) and the largest alignment
delay (15) it is 1356.5 ns plus the output path delay, 643.5 ns inside the 2 us
limit. The output slot of sample ``n`` leaves at ``1130 ns + 10 n`` after the
reference edge of cycle ``S``, whatever the converter timing.

The case ``dr10_latency_max_delay`` measures 1353.9 to 1356.8 ns at that
corner, and every case finds the slot end 1,290,001 ps after the reference edge
of the frame's first sample (the models' output path delay is 1 ps).

The filterbank's tag is complete only on the last output cycle of its frame
(``out_first + 15``), because the valid count and the saturation flag depend on
the frame's last sample. ``real_dft`` takes the tag at branch 15 and presents a
complete tag with its ``out_first``. The filterbank starts a new epoch when
``in_first`` carries timestamp 0, which happens only when an epoch is set.

RGMII MAC
---------

The MAC layer of the host port has four modules. ``rgmii_receiver`` delays the
pins by the RGMII_DELAY setting, decodes them, strips the preamble and the
start of frame delimiter and carries the bytes through the receive elastic
buffer into ``ethernet_clk`` (clock and reset plan, sections RGMII receive
domain and Receive elastic buffer).
``mac_receiver`` checks each frame and keeps good frames in two buffers for the
protocol logic. ``mac_transmitter`` frames a packet read from its source, and
``rgmii_transmitter`` drives the pins.

Receive byte stream
~~~~~~~~~~~~~~~~~~~

``rgmii_receiver`` delivers a frame from the destination address to the last
FCS byte, one byte per cycle without a gap for frames of up to 1,522 bytes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rx_valid``
     - ``rx_data`` holds a byte
   * - ``rx_first``, ``rx_last``
     - first and last byte of a frame; both are high on a one-byte frame
   * - ``rx_error``
     - with ``rx_last`` only: the frame was cut by RX_ER, by a buffer overflow
       or by a receive reset, and its last byte may not be a frame byte
   * - ``receive_in_reset``
     - the buffer is held in reset; nothing but the byte that closes a cut
       frame is delivered while it is high

Frame checks
~~~~~~~~~~~~

``mac_receiver`` counts the frame bytes and runs the CRC-32 of IEEE 802.3
over all of them, FCS included. A frame is good when the register ends on the
residue ``0xDEBB20E3``. The verdict is taken in the cycle after the last byte,
and exactly one counter pulses for each frame, in the first matching row.

.. list-table::
   :header-rows: 1

   * - Frame
     - Counter
   * - both buffers held when its first byte arrives
     - ``count_overrun``
   * - more than 1,522 bytes with the FCS
     - ``count_too_long``
   * - closed with ``rx_error``
     - ``count_bad_fcs``
   * - fewer than 64 bytes with the FCS
     - ``count_runt``
   * - FCS wrong
     - ``count_bad_fcs``
   * - otherwise
     - ``count_good``, and the frame is kept

Frame buffers
~~~~~~~~~~~~~

The two buffers of 2,048 bytes share one 4,096-byte memory (two DP16KD), with
the buffer index as the top address bit. A frame is written into the buffer
that is to be read next if that one is free, otherwise into the other, so
frames are read in arrival order. A dropped frame frees its buffer in the
verdict cycle. ``rx_frame_ready`` and ``rx_frame_length`` (FCS removed, 60 to
1,518) describe the oldest kept frame. ``rx_read_data`` is the byte at
``rx_read_address`` of that frame one cycle later, and ``rx_frame_release``
frees it and presents the next kept frame in the following cycle.

Two buffers let one frame arrive while the previous one is processed. A
consumer that reads every byte at one per cycle needs as long as the frame
took on the wire, so after a long frame and a short one the third frame may
find both buffers held and is dropped and counted as an overrun. The command
protocol keeps one request outstanding, so this does not occur with a single
host's commands, but an echo reply holds its buffer until it is sent, so a long
echo request followed by two short frames shows it.

Transmit
~~~~~~~~

A source holds ``tx_request`` high with ``tx_length`` (14 to 1,514, not
checked) while ``mac_transmitter`` is idle. The transmitter takes the request
in the first cycle it is idle and the gap has passed, and it sends seven
preamble bytes, the delimiter, the frame read from the source, zero padding up
to 60 bytes and the FCS. It reads one byte per cycle: ``tx_read_address`` is
the byte that leaves ``txd_byte`` two cycles later, and the source returns its
data one cycle after the address. ``tx_done`` pulses in the first cycle after
the last FCS byte has left ``txd_byte``, and ``tx_enable`` stays low for 12
cycles after each frame. The source keeps the frame unchanged until
``tx_done`` and lowers ``tx_request`` within 11 cycles of it unless it has the
next frame ready, in which case that frame follows after exactly 12 idle
bytes. ``rgmii_transmitter`` registers ``txd_byte`` and ``tx_enable`` and
sends them through ODDRX1F cells, the low nibble while TXC is high, so a byte
reaches the pins two cycles after it appears on ``txd_byte``.

The source in the image, ``host_protocol``, relies on the addresses of a frame
rising by one per cycle once they leave zero. It reads the echo payload from
the receive buffer and the response bytes from ``command_engine`` two bytes
ahead of ``tx_read_address`` and registers them, so ``tx_read_data`` is a
multiplexer of registers and no memory output reaches the transmitter in the
same cycle. Header bytes 0 and 1 are taken from ``tx_read_address`` itself,
because the address rests at zero before a frame.

Resets
~~~~~~

``ethernet_reset`` clears ``mac_receiver`` (buffers, kept frames and the frame
in progress, which is not counted), ``mac_transmitter`` (a frame in progress is
cut at the pins) and the read side of the receive buffer. A request held
through the reset is taken in the first cycle after it. The receive reset
holds only the elastic buffer, and ``mac_receiver`` keeps running.
