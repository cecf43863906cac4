JTAG register bridge
====================

The JTAG register bridge gives a board user access to the register port of
``control`` through the device's own JTAG port, beside the host port. Both
reach ``control`` through the register arbiter (Microarchitecture, section
Host path).
It uses the user data register ER1 of the ECP5 TAP (instruction ``0x32``, in
the 8-bit instruction register). Every DR scan of ER1 shifts in one 50-bit
request and shifts out the result of the previous request. The request crosses
into the array domain by a toggle handshake, is issued on the register port and
its result returns the same way.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``array_clk``
     - in
     - 1
     - array clock
   * - ``power_on_reset``
     - in
     - 1
     - power-on reset of the array domain; also resets the JTAG side
   * - ``register_request``, ``register_write``
     - out
     - 1, 1
     - register port request, one cycle or held through ``register_hold``,
       and its direction
   * - ``register_address``, ``register_write_data``
     - out
     - 16, 32
     - register port address and write data
   * - ``register_ready``, ``register_read_valid``
     - in
     - 1, 1
     - from ``control``
   * - ``register_read_data``
     - in
     - 32
     - from ``control``
   * - ``register_hold``
     - in
     - 1
     - from the register arbiter: ``register_ready`` is low for a host weight
       block, not for a reset, so the request waits

The TAP pins are the dedicated JTAG pins of the device, so the JTAGG cell has
no connection in the design.

Scan format
-----------

Bits are shifted least significant first, so bit 0 of the request is the first
bit on TDI and bit 0 of the result the first bit on TDO.

.. list-table:: Request, shifted in
   :header-rows: 1

   * - Bits
     - Field
   * - 49
     - valid; a scan with valid low only reads the result
   * - 48
     - write (1) or read (0)
   * - 47:32
     - register address
   * - 31:0
     - write data, ignored for a read

.. list-table:: Result, shifted out
   :header-rows: 1

   * - Bits
     - Field
   * - 49:36
     - zero
   * - 35
     - done: the last accepted request has completed
   * - 34:3
     - read data of that request; zero for a write or a refused request
   * - 2
     - busy: a request is in flight
   * - 1
     - ignored: since the previous scan of ER1, a request arrived while another
       was in flight and was dropped
   * - 0
     - refused: the last accepted request found the array domain in reset and
       did not reach the registers

The result is taken in Capture-DR, and the request is taken on Update-DR when at
least 50 bits were shifted since Capture-DR. When more bits are shifted, as with
other devices in BYPASS behind the FPGA on the chain, the last 50 are taken.

Access sequence
---------------

The host selects ER1 once with an instruction scan of ``0x32``. An access is
then a request scan with valid high, some cycles in Run-Test/Idle and a second
scan, which returns the result. The second scan may carry the next request.

On an idle register port a write completes within four array cycles after its
Update-DR and a read within eight, as measured in ``slot_tb``, and either is reported three falling
TCK edges later. With TCK at 25 MHz or below, eight TCK cycles in
Run-Test/Idle before the next scan are enough for done to be set. When the
result shows busy with done low, the host scans again with valid low until done
is set.

For example, writing ``0x0305`` to POINTING (``0x009``) shifts in
``0x3_0009_0000_0305`` (valid, write, address, data), and reading IDENTITY
shifts in ``0x2_0000_0000_0000`` and returns ``0x55424630`` in bits 34:3 of the
following result.

Handshake and resets
--------------------

The JTAG side holds the request word unchanged from Update-DR until the array
side acknowledges it. The array side passes the toggle through two flops, takes
the request word, and issues it on the register port in the next cycle if
``register_ready`` is high. A write is complete when the request is taken, and
a read a cycle after ``register_read_valid`` returns or the array reset takes
``register_ready`` low without the hold. That end is decided by one flop
(``read_over``), which samples the valid flag and the reset together, so a
reset on the data edge gives one acknowledge. The array side holds the read data
and the refused flag unchanged until the next request and then toggles the
acknowledge, which the JTAG side passes through two flops before it takes the
result.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - request while another is in flight
     - ignored, and flagged in the next result; the first request completes
   * - request while the array domain is in reset (``register_ready`` low)
     - not issued, reported done and refused
   * - request while the host port writes a weight block (``register_hold``
       high)
     - held on the register port until the block ends, then completed as
       usual; the wait is at most 365 array cycles
   * - array reset between a read request and its data
     - reported done and refused, with zero read data
   * - DR scan of another instruction
     - no effect, although JUPDATE is high in its Update-DR
   * - ER1 scan of fewer than 50 bits
     - no request; the result of the previous request stays
   * - Test-Logic-Reset
     - no effect on a request in flight or on the result
   * - power-on reset
     - both sides restart together; the result reads zero and a request in
       flight is dropped

The array side of the bridge is reset only by the power-on reset, so it keeps
its handshake through an array reset and answers the requests that arrive
during one. The JTAG side leaves reset on the second falling TCK edge after the
power-on reset ends, and until then ER1 reads zero and ignores requests.

JTAGG timing
------------

The bridge assumes that the JTAGG cell changes JSHIFT, JUPDATE, JCE1 and JRSTN
after the rising TCK edge, registers TDI on that edge before presenting it on
JTDI, and takes JTDO1 on the falling edge. The JTAG side of the bridge runs on
the falling edge of JTCK, so every JTAGG output is sampled half a TCK period
after it changes. JTDO1 is held for a full TCK period before the falling edge
on which the cell takes it, and carries the bit that a TAP data register would
hold after the rising edge before. JTCK is placed on a global clock through a
DCCA.

The crossings of the bridge are listed below. The bounds on their routed
delays are given in the Clock and reset plan, section Crossings.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - JTAG (falling TCK)
     - array
     - request toggle, into two flops
   * - JTAG (falling TCK)
     - array
     - request word, 49 bits, held until acknowledged
   * - array
     - JTAG (falling TCK)
     - acknowledge toggle, into two flops
   * - array
     - JTAG (falling TCK)
     - read data and refused flag, held until the next request
   * - array (power-on reset)
     - JTAG (falling TCK)
     - reset, asserted asynchronously, released through two flops
