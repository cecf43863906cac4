# Host port out of context on seeds 1 to 3

`flow/ooc.sh host_port 167` with `FILES=tb/unit/host/ooc_files.f`, one
thread each, seeds 1, 2 and 3 side by side, on the RTL of release 1.0
(f07a8a0) and on commit 7caa81b. The target is 167 MHz on every clock of the
unit.

## Cause

The 161.60 MHz of seed 2 was measured on commit 78b149d
(`runs/2026-12-22-release-78b149d`). On f07a8a0, whose host port differs from
78b149d only in the kept `sync_bit` flops, seed 2 reaches 171.47 MHz, but its
worst path is the same handoff from the MAC receiver's buffer state into the
protocol's frame load. `rx_frame_ready` and `rx_frame_length` were
`ready[head]` and `stored_length[head]`, muxed after the `head` flop, and the
protocol's idle state loaded the length into `fetch_end`, `frame_length` and
`frame_long` through their own priority muxes. Four LUT levels and 4.36 ns of
routing separated the `head` flop from `fetch_end`:

```
Info: Critical path report for clock 'ethernet_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source host_protocol.rx_frame_release_LUT4_A_Z_TRELLIS_FF_DI.Q
Info:    routing  1.03  2.46 Net host_protocol.rx_frame_release_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_C_Z[1] (61,48) -> (58,40)
Info:    routing  1.05  3.69 Net command_engine.response_length_LUT4_A_B_LUT4_C_B_CCU2C_B0_A0[3] (58,40) -> (56,48)
Info: 1.48 ns logic, 4.36 ns routing
```

The names are yosys's merged names. The source flop comes from the buffer
state block of `mac_receiver.sv` (`mac_receiver.head`), and the path passes
`rx_frame_length[0]` on its way to a flop of the receive block of
`host_protocol.sv`.

## Fix

Commit 7caa81b loads `rx_frame_ready` and `rx_frame_length` into flops of their
own from the next buffer state, so they equal `ready[head]` and
`stored_length[head]` in every cycle and the protocol sees one flop. With
that alone the three seeds gave 177.49, 176.83 and 173.13 MHz.

The Ethernet reset synchronizer copy of commit a6c9f1b changes the host port's
netlist, and on it seeds 1 and 3 missed: 161.50 MHz (slack -0.20 ns,
`tx_ahead` into the header byte select) and 165.18 MHz (slack -0.07 ns, the
receive offset into the own address compares). Two more changes in
`host_protocol.sv` remove those paths. The own MAC and IPv4 address bytes are
picked a cycle ahead from `fetch_offset` (`mac_expected`, `ip_expected`), so a
receive compare is one byte against one register. The UDP checksum that is
sent (all ones for a zero sum) is a register, so the 16-bit compare is no
longer in the header byte select.

## Results

Ethernet clock, MHz achieved against 167 MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 78b149d (release run record) | 170.47 | 161.60 | 170.30 |
| f07a8a0 | 175.78 | 171.47 | 168.52 |
| f07a8a0 and the registered buffer flags | 177.49 | 176.83 | 173.13 |
| the above and the engine's reset synchronizer | 161.50 | 172.29 | 165.18 |
| 7caa81b | 169.87 | 174.22 | 173.34 |

On 7caa81b the other clocks reach 369.14, 330.36 and 464.90 MHz (array) and
251.57, 212.09 and 239.41 MHz (RGMII receive), with no hold violation on any
seed. The unit uses 4,836 LUT4 and carry cells and 3,633 flip-flops (4,711 and
3,587 on f07a8a0).

Worst Ethernet paths on 7caa81b:

```
seed 1  slack 0.10 ns  5.89 ns  command_engine.carried_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2 -> command_engine.queue_entry_..._TRELLIS_FF_Q
seed 2  slack 0.25 ns  5.74 ns  mac_receiver.memory.0.1 -> host_protocol.received_byte_TRELLIS_FF_Q_5
seed 3  slack 0.22 ns  5.77 ns  command_engine.carried_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2 -> command_engine.crossing_running_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
```

`make ooc` now runs the host port on seeds 1 to 3 side by side
(`HOST_PORT_SEEDS`) and fails unless all three meet. The run above used the
same loop from a scratch makefile.

## Not checked

The margin stays thin. Every worst path has about 1.5 ns of logic and over
4 ns of routing, and the worst path moves between the command engine, the
header select and the receive parse from one netlist to the next, so a later
change to any of them can put a seed below the target again. The command
engine's issue path (`carried` into the entry queue, 0.10 ns on seed 1) is
not changed. The full `make ooc` with the other seven units was not run, and
neither was place and route of the full image on these commits, so the
Ethernet clock of the image is not shown.
