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
     - RGMII transmit; idle low until the host port is built
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1
     - PHY management; MDC idle low, MDIO idle high impedance
   * - ``phy_reset_n``
     - out
     - 1
     - PHY reset, held asserted (low) until the host port is built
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
   * - 271:32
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
     - a bank activation is waiting for a frame boundary
   * - 5:0
     - zero
     -

Bits 15 and 9 to 7 follow from the data and are predicted by the reference
model. Bits 14 to 10 and 6 depend on when asynchronous events happened, so the
testbench bounds them against the event times instead.

The check code is CRC-32 with polynomial ``04C11DB7``, initial value
``FFFFFFFF``, no bit reflection and a final inversion (the CRC-32/BZIP2
parameters). It covers 736 bits, most significant bit first: the payload of
subbands 0 to 7 in order, each as beam 0 I, beam 0 Q, beam 1 I, beam 1 Q of 12
bits, then header bits ``H[383]`` down to ``H[32]``. These are exactly 92 bytes.

An idle frame carries the marker, zero timestamp, zero mask, the configured bank,
pointings and shifts, the idle status bit with bits 14 to 10 and 6 as in any
other frame, a zero payload and a valid check code. A slot whose frame was not
complete in the frame buffer when the slot began is sent as zeros on the data
pairs with the frame pair running, so its marker and check code fail, and it
sets the output underrun event. Before the output domain has been started, the
data and frame pairs are held low and the clock pair runs.

Register map
------------

Registers are 32 bits wide at word addresses. Configuration registers, EVENTS
and the counters WEIGHT_REFUSED, SYNC_MISMATCH and FRAMES_LOST are reset only at
power-on, never by an array reset. PATTERN_ERRORS is also cleared by an array
reset, and LOSS and JOIN follow the specification, section Element validity.
Unused bits, write-only registers and unassigned addresses read as zero.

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
       bit 2 pattern check enable
   * - ``0x002``
     - STATUS
     - RO
     -
     - bit 0 epoch set, bit 1 converter A locked, bit 2 converter B locked,
       bit 3 converter A aligned, bit 4 converter B aligned, bit 5 phase alarm
       A, bit 6 phase alarm B, bit 7 activation pending, bit 8 active bank,
       bit 9 output aligned, bit 10 array PLL locked
   * - ``0x003``
     - EVENTS
     - RW1C
     - 0
     - sticky: bit 0 underrun A (a release found its entry missing or not
       written in time), bit 1 underrun B, bit 2 sync mismatch, bit 3
       weight write refused, bit 4 bit clock lost A, bit 5 bit clock lost B,
       bit 6 frame lock lost A, bit 7 frame lock lost B, bit 8 output
       underrun
   * - ``0x004``
     - RESET
     - WO
     -
     - a write with any of bits 4:0 set pulses those domain resets for 16 array
       cycles: bit 0 capture A, bit 1 capture B, bit 2 array, bit 3 output,
       bit 4 Ethernet; a write during a pulse adds its bits and restarts the
       16 cycles
   * - ``0x008``
     - ACTIVATE
     - WO
     -
     - bit 0 bank to activate at the next frame boundary
   * - ``0x009``
     - POINTING
     - RW
     - 0
     - bits 6:0 beam 0, bits 14:8 beam 1; taken at the next frame boundary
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
       crossing one cycle after the register changes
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
     - bits 6:0 frame clock delay tap, bits 10:8 word slip, bits 12:11
       training passes of the latest lock (3 for three or more), bit 13 write
       edge crossed the held capture phase (the converter stays unaligned
       until CAPTURE_A is written with another value), bit 14 sample offset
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
     - bits 3:0 alignment delay of element ``e`` in samples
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
     - count of weight writes refused because they named the active bank
   * - ``0x034``
     - SYNC_MISMATCH
     - RO
     - 0
     - count of sync pulses off the epoch
   * - ``0x035``
     - FRAMES_LOST
     - RO
     - 0
     - count of slots sent idle, sent as zeros or not sent while the epoch
       was set

A weight write takes effect in the bank and location of WEIGHT_ADDRESS at the
time WEIGHT_Q is written. A pointing or output shift write and a bank activation
take effect at the next frame boundary of the beamformer, and the frame header
reports the values actually used.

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
   * - activation of the bank that is already active
     - no change, answered at the next frame boundary
   * - resync request and a periodic sync on the epoch
     - the pulse sets the new epoch (a resync is served by the next pulse, on or
       off the epoch)
   * - periodic sync off the epoch without a resync request
     - counted and flagged, epoch unchanged
   * - register read and write to the same address in one cycle
     - cannot happen; the register port carries one request per cycle

Host command protocol
---------------------

The host port is not built yet. This section fixes its protocol, which the
protocol models check. The host port answers ARP and carries one UDP command
exchange at a time on UDP port 4950. Every field is big-endian.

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
     - result: 0 done, 1 rejected sequence, 2 refused (active bank), 3 bad
       request
   * - 8
     - 2
     - expected sequence number (last executed plus one)
   * - 10
     - 2
     - word count ``n``
   * - 12
     - ``4n``
     - data words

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
     - none
   * - ``0x06``
     - snapshot read
     - first sample word; ``n`` words of two samples each
   * - ``0x07``
     - power read
     - first integrator; ``n`` words
   * - ``0x08``
     - status
     - none; the response carries STATUS, EVENTS and the frame counters

A full weight bank for both beams is 32,768 words, so it takes 91 requests.
With one request outstanding, each costs its frame time on the wire (1,530
byte times with headers, preamble and gap, about 12.2 us), the response frame
(about 0.7 us), the array-side execution of 362 weight writes at one per array
cycle (3.6 us) and the host's turnaround ``T``. The load time is therefore at
least 91 times (16.5 us plus ``T``), about 1.5 ms plus ``91 T``.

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

After a reset of the host port, the port drops every request for a hold-off of
``2**21`` cycles of ``ethernet_clk`` (16.8 ms), longer than the assumed message
lifetime of 10 ms on the local segment, and then takes the next request as new.
A restarted host draws a new session number, different from its previous one,
and waits at least the message lifetime before its first request. A host
discards every response whose session and sequence number differ from its
outstanding request. A rejection of its outstanding request is a protocol error,
after which the host starts a new session.

Every command is idempotent. A weight block write names its bank, beam and
address and is refused as a whole if the bank is active when it reaches the
table, and an activation names its bank. A command in flight when the host port,
the array or the crossing between them is reset is dropped without a response,
so the host retransmits it, and a pending activation or a partly written block
is dropped while the active bank and the weights keep their values. Register
accesses with a side effect (the resync request in CONTROL, EVENTS, RESET and the
cleared-on-read PATTERN_ERRORS) are not idempotent, so a retransmission after a
lost response can repeat them. Writing RESET bit 4 through the host port resets
the port itself, and its response is not sent.

The two dual-clock FIFOs between the Ethernet and array domains (commands and
answers) are reset as one unit through a four-phase handshake on the
free-running clocks, with the Ethernet side leading. Each side clears its
pointers only while the other side is clearing, and a domain reset is held until
the handshake has taken it, so no entry is replayed or lost silently. Writes and
activations pass through the command FIFO in order, and the array does not hold
entries back behind a pending activation, so a later activation replaces a
pending one.
