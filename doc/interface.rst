Interface
=========

The image is seen from outside through its pins, the output frame format, the
register map and the host command protocol. Pins, banks and I/O standards are
listed in the pin plan, and clocks in the clock and reset plan.

Top-level ports
---------------

A differential pair is one port, the true side of the pair, with the I/O type
LVDS in a bank at VCCIO 2.5 V (LVDS below).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz sample reference, LVDS
   * - ``board_sync``
     - in
     - 1
     - board sync pulse, LVDS, registered on the array clock
   * - ``adc_a_dco``, ``adc_b_dco``
     - in
     - 1
     - converter bit clock, 300 MHz DDR, LVDS
   * - ``adc_a_fco``, ``adc_b_fco``
     - in
     - 1
     - converter frame clock, LVDS
   * - ``adc_a_lane``, ``adc_b_lane``
     - in
     - 8
     - converter data lanes, 600 Mb/s, LVDS; lane ``2e`` carries bits 11 to
       6 of element ``e``, lane ``2e + 1`` bits 5 to 0
   * - ``adc_a_spi_cs_n``, ``adc_b_spi_cs_n``
     - out
     - 1
     - converter SPI chip select, idle high
   * - ``adc_a_reset``, ``adc_b_reset``
     - out
     - 1
     - converter reset, idle low
   * - ``adc_spi_sclk``
     - out
     - 1
     - shared converter SPI clock, idle low
   * - ``adc_spi_sdio``
     - inout
     - 1
     - shared converter SPI data, idle high impedance
   * - ``link_data``
     - out
     - 8
     - output data pairs, 600 Mb/s, LVDS
   * - ``link_clk``
     - out
     - 1
     - forwarded 300 MHz DDR clock, centred on the data bits, LVDS
   * - ``link_frame``
     - out
     - 1
     - slot marker, LVDS
   * - ``eth_ref_clk``
     - in
     - 1
     - second copy of the 100 MHz reference for the Ethernet PLL
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - RGMII receive
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - RGMII transmit, TXC forwarded edge-aligned (the PHY adds the clock delay)
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1
     - PHY management; MDC idle low, MDIO idle high impedance
   * - ``phy_reset_n``
     - out
     - 1
     - PHY reset, active low (see section Host port)
   * - ``board_reset_n``
     - in
     - 1
     - board reset, active low; acts as power-on reset
   * - ``status_led``
     - out
     - 4
     - bit 0 array PLL locked, bit 1 converter A aligned, bit 2 converter B
       aligned, bit 3 epoch set

Output link
-----------

Each data pair carries 96 bits per 160 ns slot, four bits per cycle of the
150 MHz output clock over 24 cycles. Bit 0 of the slot is sent first. The frame
pair is high for bits 0 to 47 of every slot and low for bits 48 to 95. The clock
pair is a 300 MHz DDR clock with an edge at the centre of every data bit and a
rising edge at the centre of bit 0.

Pair ``k`` (0 to 7) carries

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Content
   * - 0 to 47
     - header bits ``H[383 - 48k]`` down to ``H[336 - 48k]``
   * - 48 to 59
     - beam 0 I of subband ``k``, most significant bit first
   * - 60 to 71
     - beam 0 Q of subband ``k``
   * - 72 to 83
     - beam 1 I of subband ``k``
   * - 84 to 95
     - beam 1 Q of subband ``k``

Frame header
------------

.. list-table::
   :header-rows: 1

   * - Bits of ``H``
     - Field
   * - 383:368
     - marker, ``16'hC35A``
   * - 367:320
     - timestamp, sample index of the frame's first sample
   * - 319:312
     - element valid mask, bit ``e`` for element ``e``
   * - 311
     - bank used for this frame's beams
   * - 310:304
     - pointing of beam 0
   * - 303
     - zero
   * - 302:296
     - pointing of beam 1
   * - 295:292
     - output shift of beam 0
   * - 291:288
     - output shift of beam 1
   * - 287:272
     - status, below
   * - 271:264
     - epoch count of the frame's epoch (Specification, section Timestamped
       beam switching)
   * - 263:32
     - zero
   * - 31:0
     - check code

.. list-table:: Header status bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 15
     - idle
     - no epoch; payload, mask and timestamp are zero
   * - 14
     - aligned_a
     - converter A locked and aligned when the frame was sent
   * - 13
     - aligned_b
     - converter B locked and aligned when the frame was sent
   * - 12
     - phase_alarm_a
     - a write edge of converter A lies in a quarter cycle next to its held
       capture phase
   * - 11
     - phase_alarm_b
     - a write edge of converter B lies in a quarter cycle next to its held
       capture phase
   * - 10
     - sync_mismatch
     - a sync pulse off the epoch arrived since the previous frame
   * - 9
     - beam0_saturated
     - a beam 0 sample of this frame was clamped
   * - 8
     - beam1_saturated
     - a beam 1 sample of this frame was clamped
   * - 7
     - channel_saturated
     - a branch value or subband sample of a valid element of this frame was clamped
   * - 6
     - activation_pending
     - a bank activation is waiting for a frame boundary, also one held
       behind a switch entry
   * - 5
     - switched
     - a switch entry was applied on this frame's boundary (frame ``T`` of
       the entry), also one that names the values already in force
   * - 4:0
     - zero
     -

Bits 15 and 9 to 7 follow from the data and are predicted by the reference
model. Bit 5 is predicted by the model as well, from the switch entries that
were accepted, and so is the
epoch count, from the epochs set since power-on. Bits 14 to 10 and 6 depend on
when asynchronous events happened, so the testbench bounds them against the
event times instead.

The check code is CRC-32 with polynomial ``04C11DB7``, initial value
``FFFFFFFF``, no bit reflection and a final inversion (the CRC-32/BZIP2
parameters). It covers 736 bits, most significant bit first: the payload of
subbands 0 to 7 in order, each as beam 0 I, beam 0 Q, beam 1 I, beam 1 Q of 12
bits, then header bits ``H[383]`` down to ``H[32]``. These are exactly 92 bytes.

An idle frame carries the marker, zero timestamp, zero mask, the bank and
pointings in force, the configured shifts, the current epoch count, the idle
status bit with bits 14 to 10 and 6 as in any other frame and bit 5 clear, a
zero payload and a valid check code. A slot whose frame was not
complete in the frame buffer when the slot began is sent as zeros on the data
pairs with the frame pair running, so its marker and check code fail, and it
sets the output underrun event. Before the output domain has been started, the
data and frame pairs are held low and the clock pair runs. After power-on the
output starts within 1 us of the later of the board reset release and the
array PLL lock, and sends idle frames until the first epoch.

Register map
------------

Registers are 32 bits wide at word addresses. Configuration registers, EVENTS,
SWITCH_RESULT, the epoch count and the counters WEIGHT_REFUSED, SYNC_MISMATCH,
FRAMES_LOST, REPLAYED, SWITCH_APPLIED, SWITCH_REFUSED and SWITCH_FLUSHED are
reset only at power-on, never by an array reset. PATTERN_ERRORS is also cleared
by an array reset, HOST_COUNTERS by an Ethernet reset, and LOSS and JOIN follow
the specification, section Element validity. Every counter saturates. Unused
bits, write-only registers and unassigned addresses read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - IDENTITY
     - RO
     - ``0x55424630``
     - constant
   * - ``0x001``
     - CONTROL
     - RW
     - ``0x2``
     - bit 0 resync request (cleared when served), bit 1 DC removal enable,
       bit 2 pattern check enable; a write of bit 1 acts at once in the
       running epoch, so frames whose windows span the write mix the old and
       the new setting
   * - ``0x002``
     - STATUS
     - RO
     -
     - bit 0 epoch set, bit 1 converter A locked, bit 2 converter B locked,
       bit 3 converter A aligned, bit 4 converter B aligned, bit 5 phase alarm
       A, bit 6 phase alarm B, bit 7 activation pending, bit 8 active bank,
       bit 9 output aligned, bit 10 array PLL locked, bits 23:16 epoch count
   * - ``0x003``
     - EVENTS
     - RW1C
     - 0
     - sticky: bit 0 underrun A (a release found its entry missing or not
       written in time), bit 1 underrun B, bit 2 sync mismatch, bit 3
       weight write refused, bit 4 bit clock lost A, bit 5 bit clock lost B,
       bit 6 frame lock lost A, bit 7 frame lock lost B, bit 8 output
       underrun, bit 9 SPI command ignored (written while busy), bit 10 write
       edge crossed the held capture phase A (TRAINING_A bit 13 set), bit 11
       the same for B, bit 12 switch entries flushed at a new epoch
   * - ``0x004``
     - RESET
     - WO
     -
     - a write with any of bits 5:0 set pulses those domain resets for 16 array
       cycles: bit 0 capture A, bit 1 capture B, bit 2 array, bit 3 output,
       bit 4 Ethernet, bit 5 RGMII receive; a write during a pulse adds its
       bits and restarts the 16 cycles
   * - ``0x005``
     - REPLAYED
     - RO
     - 0
     - count of host commands answered as replays (result 4), which skipped
       operations already done
   * - ``0x008``
     - ACTIVATE
     - WO
     -
     - bit 0 bank to activate; takes effect at the next frame boundary that
       carries no switch entry
   * - ``0x009``
     - POINTING
     - RW
     - 0
     - bits 6:0 beam 0, bits 14:8 beam 1; a write is held and takes effect
       at the next frame boundary that carries no switch entry; reads the
       pointings in force, not a held write
   * - ``0x00A``
     - OUTPUT_SHIFT
     - RW
     - ``0x44``
     - bits 3:0 beam 0, bits 7:4 beam 1
   * - ``0x010``
     - CAPTURE_A
     - RW
     - image constant
     - bits 1:0 capture phase, bits 12:8 sample offset; taken by the
       crossing one cycle after the write, and every write, also of the value
       held, pins the phase again (TRAINING_A bit 13)
   * - ``0x011``
     - CAPTURE_B
     - RW
     - image constant
     - as CAPTURE_A
   * - ``0x012``
     - EDGE_MAP
     - RO
     -
     - bits 3:0 converter A, bits 7:4 converter B, quarter cycles holding a
       write edge (bit ``q`` for the quarter from phase ``q`` to ``q + 1``),
       bits 11:8 and 15:12 the maps recorded at first alignment
   * - ``0x014``
     - LOSS_A
     - RO
     -
     - bits 31:0 of the sample index of converter A's first invalid sample in
       its latest loss
   * - ``0x015``
     - JOIN_A
     - RO
     -
     - bits 31:0 of the sample index of converter A's first valid sample
       after its latest realignment
   * - ``0x016``
     - LOSS_B
     - RO
     -
     - as LOSS_A, converter B
   * - ``0x017``
     - JOIN_B
     - RO
     -
     - as JOIN_A, converter B
   * - ``0x018``
     - TRAINING_A
     - RO
     -
     - bits 6:0 frame clock delay tap, bit 7 frame clock taken two bits off
       the lanes (either way), bits 10:8 word slip, bits 12:11
       training passes of the latest lock (3 for three or more), bit 13 write
       edge crossed the held capture phase (the converter stays unaligned
       until CAPTURE_A is written), bit 14 sample offset
       refused (outside the range served by the crossing, see the
       Microarchitecture, section Capture path), bit 15 locked
   * - ``0x019``
     - TRAINING_B
     - RO
     -
     - as TRAINING_A
   * - ``0x020`` to ``0x027``
     - ALIGN_DELAY_0 to 7
     - RW
     - 0
     - bits 3:0 alignment delay of element ``e`` in samples; a write acts at
       once in the running epoch, so frames whose windows span the write mix
       the old and the new setting
   * - ``0x028`` to ``0x02F``
     - PATTERN_ERRORS_0 to 7
     - RC
     - 0
     - ramp pattern errors of element ``e``, saturating 16-bit count,
       cleared on read
   * - ``0x030``
     - WEIGHT_ADDRESS
     - RW
     - 0
     - bits 2:0 element, 5:3 subband, 12:6 pointing, 13 beam, 14 bank;
       incremented after each write of WEIGHT_Q, refused or not
   * - ``0x031``
     - WEIGHT_I
     - RW
     - 0
     - bits 16:0 weight I
   * - ``0x032``
     - WEIGHT_Q
     - WO
     -
     - bits 16:0 weight Q; the write commits the weight to WEIGHT_ADDRESS
   * - ``0x033``
     - WEIGHT_REFUSED
     - RO
     - 0
     - count of weight writes, from WEIGHT_Q or the host, refused because they
       named the active bank or a bank named by a queued switch entry or the
       entry slot, of host weight blocks refused for a pending activation of
       their bank (one for each block), and of WEIGHT_Q writes refused at a
       full write slot (below)
   * - ``0x034``
     - SYNC_MISMATCH
     - RO
     - 0
     - count of sync pulses off the epoch
   * - ``0x035``
     - FRAMES_LOST
     - RO
     - 0
     - count of slots that did not carry their frame whole while the epoch
       was set: sent idle, sent as zeros, cut by an output reset or not sent.
       At a new epoch a slot of the old one counts only when the slot after
       it was due to start before the sync cycle. A slot cut by an array
       reset is not counted, because the reset clears the epoch.
   * - ``0x040``
     - SNAPSHOT_CONTROL
     - WO
     -
     - bit 0 arm, bit 1 trigger mode (0 immediate, 1 at the SNAPSHOT_TRIGGER
       index)
   * - ``0x041``
     - SNAPSHOT_TRIGGER_LOW
     - RW
     - 0
     - bits 31:0 of the trigger sample index
   * - ``0x042``
     - SNAPSHOT_TRIGGER_HIGH
     - RW
     - 0
     - bits 47:32 of the trigger sample index in bits 15:0
   * - ``0x043``
     - SNAPSHOT_STATUS
     - RO
     -
     - bit 0 armed (waiting for the trigger), bit 1 storing, bit 2 complete,
       bit 3 cut, bits 15:8 elements valid for every stored sample, bits 31:16
       capture number (incremented at each arm taken)
   * - ``0x044``
     - SNAPSHOT_FIRST_LOW
     - RO
     -
     - bits 31:0 of the sample index of the first stored sample
   * - ``0x045``
     - SNAPSHOT_FIRST_HIGH
     - RO
     -
     - bits 47:32 of that index in bits 15:0
   * - ``0x048``
     - POWER_FRAMES
     - RW
     - 6250
     - bits 15:0 integration period in frames (0 is taken as 1); a write ends
       the period in progress
   * - ``0x049``
     - POWER_STATUS
     - RO
     -
     - number of the latest completed integration period (0 before the first)
   * - ``0x050``
     - HOST_MAC_HIGH
     - RW
     - ``0x0000_0255``
     - MAC address byte 0 in bits 15:8 and byte 1 in bits 7:0 (byte 0 is sent
       first)
   * - ``0x051``
     - HOST_MAC_LOW
     - RW
     - ``0x4246_0001``
     - MAC address bytes 2 to 5, byte 2 in bits 31:24
   * - ``0x052``
     - HOST_IP
     - RW
     - ``0xC0A8_0A02``
     - IPv4 address (192.168.10.2), first octet in bits 31:24
   * - ``0x053``
     - RGMII_DELAY
     - RW
     - 64
     - bits 6:0 tap of the input delay on RX_CTL and RXD, 25 ps per tap
       (clock and reset plan, section RGMII timing budget)
   * - ``0x054`` to ``0x05C``
     - HOST_COUNTERS_0 to 8
     - RO
     - 0
     - received frames: 0 good, 1 dropped for a bad FCS, 2 dropped as runts,
       3 dropped as too long, 4 dropped for another destination MAC, 5 dropped
       for a bad IPv4 header (checksum, version, IHL, fragment or length),
       6 dropped for another protocol or UDP port, 7 dropped for a bad UDP
       datagram (checksum, length, magic or count), 8 dropped at full receive
       buffers
   * - ``0x060``
     - SPI_COMMAND
     - WO
     -
     - bit 31 converter (0 A, 1 B), bit 30 read, bits 28:16 converter
       register address, bits 7:0 write data; a write while busy is ignored and
       sets EVENTS bit 9; a write of register ``0x00D`` also sets that
       converter's shadow, and is not sent while training holds the register
   * - ``0x061``
     - SPI_STATUS
     - RO
     - 0
     - bit 31 busy (a command waiting or in transfer), bits 7:0 data of the
       last read
   * - ``0x062``
     - CONVERTER_RESET
     - RW
     - 0
     - bit 0 drives ``adc_a_reset``, bit 1 drives ``adc_b_reset``
   * - ``0x070``
     - SWITCH_TIME_LOW
     - WO
     - 0
     - bits 31:0 of ``T`` for a push
   * - ``0x071``
     - SWITCH_TIME_HIGH
     - WO
     - 0
     - bits 47:32 of ``T`` in bits 15:0
   * - ``0x072``
     - SWITCH_SETTING
     - WO
     - 0
     - bits 6:0 pointing of beam 0, bits 14:8 pointing of beam 1, bit 15
       bank, bits 23:16 epoch named
   * - ``0x073``
     - SWITCH_COMMAND
     - WO
     -
     - bit 0 push SWITCH_TIME and SWITCH_SETTING as one entry, bit 1 clear the
       queue and the entry slot; bit 1 wins when both are set
   * - ``0x074``
     - SWITCH_RESULT
     - RO
     - 0
     - bits 2:0 code of the latest push through SWITCH_COMMAND (0
       accepted); a schedule switch command leaves it unchanged
   * - ``0x075``
     - SWITCH_STATUS
     - RO
     -
     - bits 4:0 entries queued (0 to 16), bit 8 the entry slot holds an entry
   * - ``0x076``
     - SWITCH_HEAD_LOW
     - RO
     -
     - bits 31:0 of ``T`` of the head entry (0 when the queue is empty)
   * - ``0x077``
     - SWITCH_HEAD_HIGH
     - RO
     -
     - bits 47:32 of that ``T`` in bits 15:0
   * - ``0x078``
     - SWITCH_APPLIED
     - RO
     - 0
     - entries applied, 16-bit count
   * - ``0x079``
     - SWITCH_REFUSED
     - RO
     - 0
     - entries that ``control`` refused, pushed or from the host, 16-bit
       count
   * - ``0x07A``
     - SWITCH_FLUSHED
     - RO
     - 0
     - entries flushed at a new epoch, 16-bit count

A weight write takes effect in the bank and location of WEIGHT_ADDRESS at the
time WEIGHT_Q is written. An output shift write takes effect at the next frame
boundary of the beamformer. A POINTING write and a bank activation take effect
at the next frame boundary that carries no switch entry (Specification, section
Timestamped beam switching). The frame header reports the values actually
used.

A write of SWITCH_COMMAND with bit 0 set pushes SWITCH_TIME and SWITCH_SETTING
as one entry, naming the epoch in SWITCH_SETTING bits 23:16. The entry is
checked as the specification, section Timestamped beam switching, states, and
its code is written into SWITCH_RESULT on the edge that ends the second cycle
after the write. ``register_ready`` is low in those two cycles, so the next
register access waits and then reads the result. A write with bit 1 set clears
the queue and the entry slot. SWITCH_TIME and SWITCH_SETTING are write-only and
read as zero. They are shared by the JTAG bridge and the host port, like the
weight registers, so the host schedules with the schedule switch command,
which does not use them. A push or a clear through JTAG always has its full
effect.

The host activates a bank through a port of its own, and is answered at the
boundary where the activation takes effect or is replaced. When the crossing
between the Ethernet and array domains is reset as a unit while that answer is
awaited, the host's activation is withdrawn if it is still the pending one, and
it is not answered. An array reset withdraws it in the same way. A pending
activation made by a write of ACTIVATE is kept in both cases, also when it has
replaced the host's. A withdrawal in the boundary cycle itself comes too late,
because the bank of that frame is already presented, so the activation takes
effect there but is still not answered.

The host writes weights through a port of its own, one table word (the I or the
Q part) per cycle, and is told in the same cycle when the word names the active
bank and is refused. A weight block write is decided whole at its first word.
It is refused whole, with nothing written, when its first word reaches the
table while its bank is in force, is named by a queued switch entry or the
entry slot, or is named by a pending activation. Otherwise every word of the
block is written, because nothing can name its bank while it runs. The JTAG
master is held from the block's plan to its last word, and the first word
waits until an access granted before the hold has taken effect (a switch push
is decided two cycles after control takes it), so no activation or entry can
arrive between two words. A clear or a new epoch in the middle of a refused
block does not let its later words in, and one in the middle of a written
block changes nothing. A WEIGHT_Q write that meets a host weight write waits in
a one-word slot and reaches the table in the first cycle in which no host word
is written, where the active bank is checked again. A second WEIGHT_Q write
while the slot is held is
refused and counted. WEIGHT_ADDRESS advances on every WEIGHT_Q write.

An access marked as replayed by the host port is executed without its side
effects. A replayed write does not set the resync request (CONTROL bit 0, the
other bits are written), does not clear EVENTS, pulse RESET, commit WEIGHT_Q or
advance WEIGHT_ADDRESS, arm the snapshot through SNAPSHOT_CONTROL, start an
SPI_COMMAND or push or clear through SWITCH_COMMAND, and a replayed read of
PATTERN_ERRORS returns the count without clearing it. The host port marks only the reads it repeats in a replay (see the
Host command protocol, section Side effects), because it skips every write
already done. REPLAYED counts each command answered with result 4 once.

The converter SPI transfers are described in the specification, section
Converter SPI. Training writes the converter's test-pattern register
(``0x00D``) and ends by writing back the shadow, the value of the latest
SPI_COMMAND write of ``0x00D`` to that converter (``0x00`` after power-on or a
converter reset). A training request counts only while the clock supervisor
sees that converter's bit clock, and the loss of the clock ends the pattern
like a falling request. A command waits for at most one training write.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - weight write to bank ``b`` and activation of ``b`` in flight
     - writes and activations pass in order through one queue; a write that
       reaches the table after the activation took effect is refused and
       counted, one that reaches it before is written
   * - weight write to the active bank
     - refused and counted; the table is unchanged
   * - two activations before a frame boundary
     - the later one wins at the boundary
   * - host activation pending and a unit reset of the host crossing or an
       array reset
     - the host's activation is withdrawn and not answered; a pending one made
       by a write of ACTIVATE is kept
   * - activation of the bank that is already active
     - no change, answered at the next frame boundary that carries no switch
       entry
   * - schedule switch and clear commands
     - executed in the order of the command FIFO; a clear made in the
       boundary cycle of the entry in the slot comes too late for it, and the
       entry is applied
   * - push or schedule entry from the host port and a JTAG push
     - checked one at a time in the order the register port grants them, a
       JTAG push first when both come in one cycle, each against the queue as
       the one before left it
   * - switch entry and a POINTING write or activation due on its boundary
     - the entry is applied; the write or activation is held and takes effect,
       and an activation is answered, on the first later boundary that carries
       no entry
   * - switch entry and a weight write to its bank
     - the write is refused whole and counted in WEIGHT_REFUSED
   * - host weight block and a clear or a new epoch while it is written
     - decided at the first word: a clear taken by ``control``, or the flush
       of a new epoch (the cycle after ``epoch_start``), in a cycle before the
       first word reaches the table lets the block be written whole, and one
       in the first word's cycle or later leaves it refused whole (result 2)
       with nothing written; a JTAG clear requested after the plan waits for
       the end of the block
   * - host weight block and a pending activation of its bank, or a JTAG
       activation or push of an entry naming its bank granted before the plan
     - the block is refused whole (result 2) and counted once in
       WEIGHT_REFUSED; the first word waits for an access still in
       ``control``, at most three cycles
   * - switch entry and a new epoch
     - the entry is flushed and counted in SWITCH_FLUSHED, and EVENTS bit 12
       is set
   * - array reset and a schedule switch in flight
     - the queue is emptied; the retransmission is refused as a stale epoch
       (result 2, code 1), because the epoch it names is no longer current
   * - resync request and a periodic sync on the epoch
     - the pulse sets the new epoch (a resync is served by the next pulse, on or
       off the epoch)
   * - periodic sync off the epoch without a resync request
     - counted and flagged, epoch unchanged
   * - SPI_COMMAND write of ``0x00D`` while training holds that converter's
       test-pattern register
     - the value goes to the shadow only and is written to the converter when
       training ends
   * - SPI_COMMAND and training writes due together
     - training goes first, except over a command that has already waited for
       one training write
   * - register read and write to the same address in one cycle
     - cannot happen; the register port carries one request per cycle
   * - JTAG access while the host port writes a weight block
     - the JTAG access waits (``register_ready`` low at the bridge with the
       hold set) from the cycle after the command's plan to the cycle after
       its last word, at most 362 + 3 array cycles (3.65 us); neither a
       WEIGHT_Q write nor an activation through JTAG can fall between two
       words of a block
   * - snapshot read command while a capture is stored (SNAPSHOT_STATUS
       bit 1)
     - the read waits until storing has ended, at most 4,096 + 8 array cycles
       (41 us), so its words come from one capture
   * - capture armed before a snapshot read command, its trigger index or
       first epoch reached while the read executes
     - the capture starts after the read, at the first eligible sample, which
       SNAPSHOT_FIRST shows; the read returns the earlier capture
   * - host command dropped by a reset after some of its operations
     - the retransmission performs the rest, each operation once (Host command
       protocol, section Side effects)
   * - host access and JTAG access in the same cycle
     - the JTAG access is granted and the host access waits for a later cycle
       with ``register_ready`` high; each access is atomic, and the order of
       the accesses of a host command and a JTAG sequence is otherwise free
   * - EVENTS write that clears a bit, and the event of that bit in the same
       cycle
     - the event wins and the bit stays set
   * - PATTERN_ERRORS read and a pattern error of that element in the same
       cycle
     - the read returns the count before the error, and the count restarts at
       1
   * - event on a counter at its full value
     - the counter stays at its full value
   * - a capture that starts between two snapshot read commands of one
       readout
     - each command returns words of one capture, but the readout mixes two;
       the host compares the capture number of SNAPSHOT_STATUS before the
       first command and after the last
   * - new arm while a capture is armed or storing
     - the capture in progress is abandoned and the new arm takes effect
       (Specification, section Snapshot buffer)
   * - JTAG request while the array domain is in reset
     - not issued, reported done and refused (JTAG register bridge, section
       Handshake and resets)
   * - register access in the cycle in which an array reset from the board
       reset or the array PLL is asserted
     - taken: a write takes effect in the registers that the reset leaves
       alone and is counted or reported done, a read is lost, and the port
       is not ready from the next edge; a RESET write of bit 2 closes the
       port on its own edge
   * - array reset on the edge that grants a register write, passes it from
       the arbiter to ``control`` or grants a JTAG write into the arbiter's
       full register
     - the write takes effect once, on that edge or in the first ready cycle
       after the reset, exactly when the host port counted it or the bridge
       reported it done, and otherwise not at all
   * - array reset on the edge that offers a WEIGHT_Q word to the table
     - the word is written once, or refused and counted in WEIGHT_REFUSED
       once; a word for a bank named by a switch entry may be written after
       the reset, which empties the queue
   * - array reset between a JTAG read request and its data
     - reported done and refused, with zero read data; a reset on the very
       edge that returns the data can also report done with a partly cleared
       data word
   * - array reset while a converter SPI transfer is on the bus
     - the transfer ends as usual; the SPI engine is reset only at power-on
   * - capture reset or bit clock loss while a training write is due or on
       the bus
     - a transfer on the bus ends as usual; the pattern is then taken as ended
       and the shadow value is written back (section Register map, converter
       SPI paragraph)
   * - output reset while a slot is being sent
     - the slot is cut; the link restarts with the same latency within 1 us
       of the end of the reset, and the cut slot and every slot not sent
       while the epoch was set are counted in FRAMES_LOST
   * - Ethernet reset while a response frame is being sent
     - the frame is cut at the pins and the link partner drops it for its FCS;
       the host retransmits the request (Host command protocol, section Side
       effects)
   * - RGMII receive reset while a frame arrives
     - a frame already started at the buffer output is closed with an error
       and counted as dropped; a frame none of whose bytes had left the buffer
       is discarded without a count (Clock and reset plan, section Reset as a
       unit)

Host port
---------

The host port is a gigabit Ethernet port on RGMII with one MAC address and one
IPv4 address. It answers ARP and ICMP echo requests and carries the host
command protocol over UDP. The PHY is strapped, so ``phy_mdc`` is held low and
``phy_mdio`` is never driven. ``phy_reset_n`` is held low for ``2**20`` cycles
of ``ethernet_clk`` (8.4 ms) after the board reset or a lock loss of the
Ethernet PLL. Counted from the release of that reset request, it rises on edge
``2**20 + 3`` of ``ethernet_clk``, after two edges of the reset synchronizer,
the count and the output register. A reset of the host port alone (RESET bit 4) does not reset the
PHY.

A write of RESET bit 5 resets the RGMII receive side alone. A frame being
received is dropped, and every frame whose preamble starts 0.3 us or more after
the write is received whole. The 16-cycle pulse (160 ns) is followed by the
reset synchronizer on ``rgmii_rxc`` and the unit reset of the receive buffer
(clock and reset plan, section Receive elastic buffer), whose handshake passes
two-flop synchronizers three times. Together they end at most 112 ns after the
pulse, with one cycle of metastability at each synchronizer. The receiver then
needs RX_CTL low for one cycle before a preamble, so in the worst case a frame
whose preamble starts 0.28 us after the write or later is received whole. A
frame that started earlier is ignored until RX_CTL falls.

.. list-table:: Address registers
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Content
   * - ``0x050``
     - HOST_MAC_HIGH
     - ``0x0000_0255``
     - MAC address byte 0 in bits 15:8 and byte 1 in bits 7:0
   * - ``0x051``
     - HOST_MAC_LOW
     - ``0x4246_0001``
     - MAC address bytes 2 to 5, byte 2 in bits 31:24
   * - ``0x052``
     - HOST_IP
     - ``0xC0A8_0A02``
     - IPv4 address, most significant byte in bits 31:24

Byte 0 of the MAC address is sent first, so the reset address is
02:55:42:46:00:01 (locally administered) and the reset IPv4 address is
192.168.10.2. A write takes effect in the Ethernet domain within a
microsecond. These registers are reset only at power-on.

Received frames
~~~~~~~~~~~~~~~

A frame is taken after any number of preamble bytes (``0x55``), including
none, followed by the delimiter ``0xD5``. The MAC passes on a frame with a good FCS
and a length of 64 to 1,522 bytes including the FCS. The host port takes it
when its destination MAC address is the own address or the broadcast address,
and then by its EtherType:

* ARP (``0x0806``). A request (hardware type 1, protocol type ``0x0800``,
  address lengths 6 and 4, operation 1) whose target protocol address is the
  own IPv4 address is answered with an ARP reply to the sender hardware and
  protocol addresses of the request. Any other ARP frame is ignored and not
  counted.
* IPv4 (``0x0800``). The header must have version 4 and IHL 5, a correct
  header checksum, a total length from 20 to the frame length less 14 (the
  bytes after it are padding), the MF flag and the fragment offset clear, and
  the own IPv4 address as destination. DF, TOS, identification, TTL and the
  source address are not checked.
* ICMP (protocol 1). An echo request (type 8, code 0) with a correct ICMP
  checksum is answered with an echo reply that carries the same identifier,
  sequence number and data, whatever their length up to the largest frame.
* UDP (protocol 17) to port 4950. The UDP length must equal the IPv4 total
  length less 20, and the UDP checksum must be correct unless it is zero (not
  computed by the sender). The payload is a request of the host command
  protocol.

Each reply goes to the source MAC address of the frame it answers (for ARP,
the sender hardware address). An echo reply or a response has an IPv4 header
with TOS 0, identification 0, DF set, TTL 64 and the own address as source. A
response of the command protocol is sent from UDP port 4950 to the source
address and port of the request it answers, with a computed UDP checksum
(``0xFFFF`` when it computes to zero). ARP replies, echo replies and responses
wait for the transmitter in turn, so none is lost to another. An ARP request
that arrives while an earlier ARP reply waits is held in the receive buffer
until that reply has been sent. A frame that arrives behind a waiting reply is
stored while a receive buffer is free and is otherwise counted in ``0x05C``.
Which of those frames are stored is free.

A request carries at most 16 + 4 × 362 = 1,464 bytes of UDP payload (a frame
of 1,506 bytes without FCS) and a response at most 1,460 bytes (1,502 bytes).

Counters
~~~~~~~~

Nine 32-bit counters count the frames received and the frames dropped, in
HOST_COUNTERS. Each saturates at ``0xFFFF_FFFF`` and is cleared by every reset
of the Ethernet domain (power-on, Ethernet PLL lock loss, RESET bit 4). The
array-domain copy that the registers show follows the counters within
0.2 us. A frame counted as received is counted in at most one of the drop
counters ``0x058`` to ``0x05B``. A frame that arrives while both receive frame
buffers hold frames not yet released is not stored. It is counted in ``0x05C``
alone, whatever its length or FCS, and in none of the other counters. ARP
frames that are not answered, and requests dropped in the hold-off or while a
command executes (Host command protocol, section Sequence rules), are counted
as received (``0x054``) and in no drop counter.

.. list-table:: HOST_COUNTERS
   :header-rows: 1

   * - Address
     - Counts
   * - ``0x054``
     - frames received with a good FCS and an accepted length
   * - ``0x055``
     - frames dropped for a bad FCS or closed with a receive error, runts
       with a receive error included
   * - ``0x056``
     - frames dropped as runts (below 64 bytes with FCS) without a receive
       error, whatever their FCS
   * - ``0x057``
     - frames dropped as too long (above 1,522 bytes with FCS), whatever
       their FCS or error
   * - ``0x058``
     - frames dropped for a destination MAC address other than the own or the
       broadcast address (multicast included)
   * - ``0x059``
     - IPv4 frames dropped for their header: version, IHL, header checksum,
       total length, fragmentation or destination address
   * - ``0x05A``
     - frames dropped for their protocol: an EtherType other than ARP and IPv4
       (VLAN tagged frames included), an IP protocol other than ICMP and UDP,
       a UDP port other than 4950, or an ICMP message other than a valid echo
       request (another type or code, or a bad ICMP checksum)
   * - ``0x05B``
     - UDP datagrams to port 4950 dropped for their UDP header or payload (UDP
       checksum, UDP length, an IPv4 datagram too short for a UDP header, a
       payload shorter than the 16-byte request header, a wrong magic), and
       requests refused with result 3 by the port's own checks
   * - ``0x05C``
     - frames dropped because both receive frame buffers were full (overrun)

Host command protocol
---------------------

The host port carries one command exchange at a time in UDP datagrams to and
from port 4950 (section Host port above). The protocol models check its
sequence rules. Every field is big-endian.

.. list-table:: Request
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic, ``0x5542``
   * - 2
     - 2
     - session number, drawn at random at each host start
   * - 4
     - 2
     - sequence number
   * - 6
     - 1
     - opcode
   * - 7
     - 1
     - zero
   * - 8
     - 4
     - address
   * - 12
     - 2
     - word count ``n``, at most 362
   * - 14
     - 2
     - zero
   * - 16
     - ``4n``
     - data words

.. list-table:: Response
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic, ``0x5542``
   * - 2
     - 2
     - session number of the request
   * - 4
     - 2
     - sequence number of the request
   * - 6
     - 1
     - opcode of the request
   * - 7
     - 1
     - result, below
   * - 8
     - 2
     - expected sequence number (last executed plus one, 0 when the port
       holds no key)
   * - 10
     - 2
     - word count ``n``, the words the command returns
   * - 12
     - ``4n``
     - data words

.. list-table:: Results
   :header-rows: 1

   * - Result
     - Name
     - Meaning
   * - 0
     - done
     - executed
   * - 1
     - rejected sequence
     - nothing executed, the expected number is in the response
   * - 2
     - refused
     - a weight block write named the active bank or a bank named by a switch
       entry or a pending activation, nothing written; or a schedule switch had
       an entry refused (section Switch commands)
   * - 3
     - bad request
     - the request failed a check below, nothing executed
   * - 4
     - replayed
     - sent again after a reset, with the operations done by an earlier
       attempt skipped (section Side effects)

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - Address and data
   * - ``0x01``
     - register read
     - first register address; the response carries ``n`` words
   * - ``0x02``
     - register write
     - first register address, ``n`` words
   * - ``0x03``
     - weight block write
     - bit 31 bank, bit 30 beam, bits 13:0 the first word (element in bits
       13:11, I or Q in bit 10, pointing in bits 9:3, subband in bits 2:0);
       ``n`` words, each a 17-bit weight in bits 16:0, written to consecutive
       words of the block
   * - ``0x04``
     - activate bank
     - bit 0 the bank; answered after the bank has taken effect at a frame
       boundary
   * - ``0x05``
     - snapshot arm
     - bit 0 the trigger mode (0 immediate, 1 at the trigger index); ``n`` is
       0, or 2 with the trigger sample index (bits 31:0, then bits 47:32 in
       15:0); answered when the arm is taken
   * - ``0x06``
     - snapshot read
     - first sample word; ``n`` words of two samples each
   * - ``0x07``
     - power read
     - first word of the result set; ``n`` words
   * - ``0x08``
     - status
     - none; the response carries 14 words: STATUS, EVENTS, SYNC_MISMATCH,
       FRAMES_LOST, WEIGHT_REFUSED, REPLAYED and HOST_COUNTERS_0 to 7
       (HOST_COUNTERS_8 is read as a register)
   * - ``0x09``
     - schedule switch
     - bits 7:0 the epoch named, bits 31:8 zero; ``n = 2k`` words carrying
       ``k`` entries (1 to 16); the response carries one word
   * - ``0x0A``
     - clear switch queue
     - address 0, no words; empties the queue and the entry slot

A request is checked before the sequence rules. A datagram with a payload
shorter than 16 bytes or a magic other than ``0x5542`` is not a request and is
dropped. A request is answered with result 3 (word count 0) when

* its opcode is 0 or above ``0x0A``, or its word count is above 362,
* its word count is not 0 for ``0x04``, ``0x08`` and ``0x0A``, or not 0 or 2
  for ``0x05``,
* for ``0x09``, its word count is odd, 0 or above 32, or an address bit of
  31:8 is set,
* for ``0x0A``, its address is not 0,
* or its UDP payload is not 16 + 4n bytes for ``0x02``, ``0x03``, ``0x05`` and
  ``0x09`` and 16 bytes for the other opcodes.

Both are counted in HOST_COUNTERS ``0x05B``, and neither changes the key the
port holds.

Some checks are made only by the array side, once the command has taken its
key: a register access whose address range passes ``0xFFFF``, and a weight
block write with no words or one that passes word 16,383. Such a request is
also answered with result 3 and executes nothing, and is not counted in
HOST_COUNTERS, but the port holds its key, so the next request takes the
following sequence number, and a retransmission of the refused request is
answered from the port's cache like any other. The expected sequence number in
the response tells the two kinds apart: it is unchanged after a request refused
by the port's own checks and one more after a request refused by the array
side.

A weight block write names one beam, so a full bank for both beams (two blocks
of 16,384 words) takes 46 requests per beam, 45 of 362 words and one of 94,
92 in all. With one request outstanding, a request of ``n`` words costs the
steps below, one after the other. The MAC checks the FCS before the parser
reads the frame, so the parser's pass follows the frame on the wire. The
crossing offers a command to the array only once its last entry is in the
command FIFO, so the execution follows the copy. The fixed latency covers the
receive buffer and the frame check, both crossings, the response assembly and
its checksums and the start of transmission. It was measured in the top-level
testbench on requests of 8 words (case ``switch_weights``, with the executor's
command entry register).

.. list-table:: Weight block write
   :header-rows: 1

   * - Step
     - Time
     - ``n`` = 362
     - ``n`` = 94
   * - request frame on the wire (preamble, 42 header bytes, 16 + 4n payload
       bytes, FCS)
     - (70 + 4n) × 8 ns
     - 12.14 us
     - 3.57 us
   * - parser's pass over the stored frame (58 + 4n bytes)
     - (58 + 4n) × 8 ns
     - 12.05 us
     - 3.47 us
   * - copy of key, header, address and ``n`` words into the command FIFO
     - (n + 3) × 8 ns
     - 2.92 us
     - 0.78 us
   * - execution, one entry per array cycle
     - (n + 3) × 10 ns
     - 3.65 us
     - 0.97 us
   * - fixed latency
     - 0.68 us
     - 0.68 us
     - 0.68 us
   * - response frame (72 bytes with preamble, padding and FCS)
     - 0.58 us
     - 0.58 us
     - 0.58 us
   * - total, before the host's turnaround ``T``
     -
     - 32.02 us
     - 10.04 us

The load time of a full bank is therefore 90 × (32.02 us + T) +
2 × (10.04 us + T) = 2.90 ms + 92 T, or 2.99 ms with T = 1 us.

Switch commands
~~~~~~~~~~~~~~~

A schedule switch names one epoch in its address and carries ``k`` entries of
two words each, entry ``j`` (0 to ``k - 1``) in words ``2j`` and ``2j + 1``.
The entries are checked in order, each as the specification, section
Timestamped beam switching, states, until the first refusal, and the entries
after it are not checked.

.. list-table:: Schedule switch entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``2j``
     - 31:0
     - bits 31:0 of ``T``
   * - ``2j + 1``
     - 15:0
     - bits 47:32 of ``T``
   * - ``2j + 1``
     - 22:16
     - pointing of beam 0
   * - ``2j + 1``
     - 23
     - ignored
   * - ``2j + 1``
     - 30:24
     - pointing of beam 1
   * - ``2j + 1``
     - 31
     - bank

.. list-table:: Schedule switch answer
   :header-rows: 1

   * - Bits
     - Content
   * - 4:0
     - entries accepted over all attempts with this key, those skipped as
       done by an earlier attempt included
   * - 10:8
     - code of the first refusal (Specification, section Timestamped beam
       switching), 0 when none
   * - 31:11, 7:5
     - zero

The result is 2 when an entry was refused, otherwise 4 when at least one entry
was skipped as done by an earlier attempt, and otherwise 0. A clear switch
queue is answered with no words and result 0, or result 4 when an earlier
attempt had already cleared the queue.

Sequence rules
~~~~~~~~~~~~~~

The port keeps the session and sequence number of the last request it executed
and that request's response.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - a session other than the one held
     - the first request of a new session; executed and its response cached
   * - the held session, sequence = last + 1
     - executed once and its response cached
   * - the held session, sequence = last
     - the cached response is sent again, nothing is executed
   * - the held session, any other sequence
     - rejected with the expected number, nothing is executed
   * - any request in the hold-off after a host port reset
     - dropped without a response
   * - any request while a command executes or its response waits to be sent
     - dropped without a response; the response of the executing command
       follows, so a retransmission of the executing request is answered once

After a reset of the host port, the port drops every request for a hold-off of
``2**21`` cycles of ``ethernet_clk`` (16.8 ms), longer than the assumed message
lifetime of 10 ms on the local segment, and then takes the next request as new.
At the command engine, a request whose end is taken on one of the first
``2**21`` edges of ``ethernet_clk`` after the Ethernet reset is released is
dropped, and one taken on edge ``2**21 + 1`` or later is executed.
ARP and ICMP echo requests are answered during the hold-off.
A restarted host draws a new session number, different from its previous one,
and waits at least the message lifetime before its first request. A host
discards every response whose session and sequence number differ from its
outstanding request. A rejection of its outstanding request is a protocol error,
after which the host starts a new session.

Every command except the two switch commands is idempotent. A weight block
write names its bank, beam and address and is refused as a whole if the bank
is active or named by a switch entry or a pending activation when its first
word reaches the table (section Register map), and an activation names its
bank. A schedule switch and a clear rely on the operation
count instead (section Side effects). A command in flight when the host port,
the array or the crossing between them is reset is dropped without a response,
so the host retransmits it, and a pending activation or a partly written block
is dropped while the active bank and the weights keep their values. Switch
entries already queued stay queued, except that an array reset empties the
queue.

Side effects
~~~~~~~~~~~~

The array side keeps the key (session and sequence number) of the last command
that reached execution, and with it the number of that command's operations
that have taken effect. Both are reset only at power-on. A command carries its
operations in order, and each counts on the edge where it takes effect. An
array reset, whatever edge it lands on, leaves the key and the count as they
were before that edge or as they are after it, never a mix of the two. An
operation and its count are never split either, so a reset on the edge where
a register access is granted, passed to ``control`` or a weight word reaches
the table leaves that operation performed and counted, or neither.

.. list-table:: Operations counted
   :header-rows: 1

   * - Command
     - Operations
     - Counted when
   * - register read and write
     - one access per word
     - the arbiter grants it
   * - weight block write
     - one word per data word
     - it reaches the weight table, a cycle after control takes it
   * - activate bank
     - the activation
     - it is answered at its frame boundary
   * - snapshot arm
     - the two trigger writes when ``n`` = 2, then the arm
     - the arbiter grants the write (the snapshot buffer keeps an arm through
       an array reset)
   * - schedule switch
     - one per entry accepted
     - it is written into the queue
   * - clear switch queue
     - the clear
     - it empties the queue
   * - snapshot read, power read, status
     - none
     -

A command with a new key starts the count at zero and performs every
operation. A command with the held key is a replay. It skips the operations
below the count and performs the rest with their full effect, each counted in
turn. A skipped write is not issued at all, and a skipped weight word is not
written. A skipped read is issued again with the replay mark, so the host still
receives its data, and a read of PATTERN_ERRORS then returns the count without
clearing it. A host read granted before an array reset stays counted when the
reset drops it in the arbiter's register or in ``control`` before its data
returns. Its one effect, the clear of a PATTERN_ERRORS count, is then made by
the reset itself, so the retransmission returns the count since the reset
without clearing it, as after a read that completed before the reset. A replay is answered with result 4 and counted in REPLAYED when it
skipped at least one operation, and otherwise it is executed like a new
command and answered with result 0. A refusal (result 2) and a bad request
(result 3) take precedence. A JTAG access carries no key and always has its
effects.

A replay arises when a command was dropped by a reset of the host port, the
array or the crossing between them, after its key was taken, and the host
retransmits the request, which the port then takes as new. The count makes
every operation take effect once over all attempts, wherever the command was
cut. An access that a JTAG access kept from the port before an array reset,
for example, was never granted and is performed by the retransmission. A write
done before the cut is never repeated, so it cannot undo a JTAG write made
between the attempts or end a power period a second time. A write of RESET
bit 4 through the host port resets the port before its response is sent. The
host retransmits after the hold-off, and the retransmission skips the write
and is answered with result 4 without resetting the port again.

A replay of a schedule switch skips as many entries as the count holds, which
the answer counts as accepted, and has ``control`` check the rest in order. The
executor checks the epoch named against the current one at every entry it
skips, in the cycle the entry's second word is read, because a new epoch can
fall while earlier entries are skipped. At the first skipped entry whose epoch
is stale (no epoch is set, or another one is current) the replay ends with
result 2 and code 1, and the answer gives the count already done as the number
accepted. Such a refusal is made by the executor and is not counted in
SWITCH_REFUSED. A retransmission after an array reset or a new epoch is
therefore refused, never skipped past, and the entries it names are not queued
again.

An activation withdrawn by a reset before its boundary is not counted and is
performed again. An activation withdrawn in the boundary cycle itself takes
effect without an answer (section Register map) and is not counted either, so
its retransmission activates the same bank again, which changes nothing unless
a JTAG activation came in between.

A snapshot read command waits until the snapshot buffer has stopped storing
(SNAPSHOT_STATUS bit 1 low) before it reads, at most 4,096 + 8 array cycles.
It raises ``read_busy`` first and looks at the status from the third cycle on,
because an arm taken just before ``read_busy`` rose starts storing up to three
cycles later. A capture armed before the read whose trigger index or first
epoch comes while the read executes does not start during it. It starts at the
first sample after the read that is a multiple of 8 and at or above the
trigger index, and SNAPSHOT_FIRST reports that sample as for any capture, so
the read returns the earlier capture in every word.

The register port of ``control`` has two masters, the JTAG register bridge
and the host port. A fixed-priority arbiter passes one access per cycle, JTAG
first, and each access is atomic. The order between accesses of the two
masters is free, except that JTAG is held while the host port writes a weight
block (section Requests that meet). The bridge tells the hold, in which its
request waits, from an array reset, in which it is refused. The WEIGHT_ADDRESS, WEIGHT_I and WEIGHT_Q registers are
shared state, so the host writes weights with the weight block write command,
which does not use them.

The two dual-clock FIFOs between the Ethernet and array domains (commands and
answers) are reset as one unit through a four-phase handshake on the
free-running clocks, with the Ethernet side leading. Each side clears its
pointers only while the other side is clearing, and a domain reset is held until
the handshake has taken it, so no entry is replayed or lost silently. Writes and
activations pass through the command FIFO in order, and the array does not hold
entries back behind a pending activation, so a later activation replaces a
pending one.
