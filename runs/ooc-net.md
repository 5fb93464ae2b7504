<!-- ======================================================================
     ooc-net.md : output bridge, out-of-context timing and testbench
     ====================================================================== -->

# Output Bridge Out of Context

The unit `net_top` was synthesized with `syn/synth.tcl` and placed and
routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8 in CABGA381
(`make ooc-net`). The 125 MHz clocks clk_tx and clk_sys were constrained to
167 MHz and clk_core to 67 MHz. Seed 1 is the committed seed.

## Result

The unit meets every clock on all four seeds. The results are listed below.

| Seed | clk_tx (167) | clk_sys (167) | clk_core (67) |
|------|--------------|---------------|---------------|
| 1    | 176.6 MHz    | 253.4 MHz     | 199.1 MHz     |
| 2    | 167.9 MHz    | 261.2 MHz     | 202.6 MHz     |
| 3    | 168.1 MHz    | 286.0 MHz     | 178.2 MHz     |
| 4    | 169.5 MHz    | 263.8 MHz     | 200.2 MHz     |

The resources are listed below against the estimate of the requirements,
which also covers the receive path that is not built yet.

| Resource                        | Used  | Estimate |
|---------------------------------|-------|----------|
| LUT4 after synthesis            | 1,248 | 3,000    |
| TRELLIS_COMB after placement    | 1,658 |          |
| TRELLIS_FF                      | 1,692 |          |
| TRELLIS_RAMW (packet queue)     | 12    |          |
| EBR (DP16KD)                    | 5     | 8        |

TRELLIS_COMB counts the carry and distributed RAM halves of the slices as
well as the LUTs. The crossings of seed 1 have these routed delays, all far
below one clk_tx period.

```
Info: Max delay posedge clk_core -> posedge clk_tx  : 1.14 ns
Info: Max delay posedge clk_sys  -> posedge clk_tx  : 1.20 ns
Info: Max delay posedge clk_tx   -> posedge clk_core: 1.18 ns
Info: Max delay posedge clk_tx   -> posedge clk_sys : 0.96 ns
```

## Closure of clk_tx

The first netlist reached 91.4 MHz in clk_tx. The FIFO output, which comes
straight from an SRAM with a 4.26 ns clock-to-out, was decoded by the framer
and drove the queue write in the same cycle. Registering it gave 138.5 MHz,
and each following limit was removed in turn, as the table below shows. The
frame offset compares in the MAC were replaced by flags and by a phase end
decoded a cycle early, the header bytes were picked in two registered steps
with a one-hot word select, the checksum got its own step counter, and the
queue write, the buffer write and the packet requests were registered. The
framer now reads the FIFO only when its landing register is empty, so the
FIFO read enable depends on flops only.

After that every worst path ran from an SRAM output to its first register
with no logic between, and only the routing varied with the seed.

```
Info:   clk-to-q  4.26  4.26 Source u_buffer.memory.0.3.DOB3
Info:    routing  2.22  6.48 Net buffer_rd[15] (69,22) -> (47,3)
```

The packet buffer is four blocks, so its word register cannot sit next to
all of them. The payload is now read a cycle earlier through a second
register, and the placer's timing weight is raised to 50. That met all four
seeds at first, but the next netlist, with the wider status snapshot, missed
on seeds 2 and 4 by the FIFO output path. The FIFO output is now caught
every cycle by a register with no other load before the landing register,
and the FIFO is read at most every third cycle. The worst path of seed 1 is
now this one.

```
Info:   clk-to-q  4.26  4.26 Source u_fifo.u_ram.g_512x36.u_macro.memory.0.0.DOB11
Info:    routing  1.40  5.66 Net entry_data[29] (49,22) -> (49,7)
```

The first registers are still placed 13 to 17 rows from the blocks, so the
margin of seeds 2 and 3 is under 1%. A registered SRAM output would remove
the limit, but the macro's one-cycle read is fixed by the specification.

| Step                                                    | clk_tx, seed 1    | Worst path                            |
|---------------------------------------------------------|-------------------|---------------------------------------|
| first netlist                                           | 91.4 MHz          | FIFO SRAM output into the queue write |
| FIFO output registered                                  | 138.5 MHz         | MAC frame offset compare, byte select |
| header bytes in two registered steps                    | 152.2 MHz         | frame count compare, queue write      |
| queue write registered, frame match taken at HEAD       | 157.8 MHz         | phase end compare in the counter      |
| phase end a cycle early, checksum step counter          | 139.3 MHz         | framer ready into FIFO read enable    |
| landing register                                        | 160.8 MHz         | queue pointers into the field latches |
| packet requests and buffer writes registered            | 168.9 MHz         | header word multiplexer               |
| one-hot word select, timing-driven ripup                | 154.2 to 170.9    | SRAM output to first register         |
| payload through a second register, timing weight 50     | 172.6 to 174.1    | SRAM output to first register         |
| wider status snapshot                                   | 164.6 to 172.7    | FIFO SRAM output to landing register  |
| FIFO output caught by a second register                 | 167.9 to 176.6    | FIFO SRAM output to first register    |

The last four rows give the range over the four seeds. The step to 139.3 MHz
is a worse seed 1 placement with a new worst path, not a loss from the
checksum change.

## Testbench

The unit testbench (`rtl/net/tb`, `make test-net`) drives the core stream in
a reduced configuration (64 columns, 8 rows, 200-cycle lines) for 30 frames,
with drifting clocks, and checks all 424 packets on the RGMII nibbles:
preamble, FCS, IPv4 checksum and lengths, UDP fields, padding,
identification, every header field, every pixel against the stream, and the
frame rules of the interface document. Each frame is either forwarded whole
or not at all, as listed below.

| Case                                                     | Frames  | Outcome                             |
|----------------------------------------------------------|---------|-------------------------------------|
| undisturbed                                              | 9       | forwarded                           |
| core abort after row 3                                   | 1       | abort packet                        |
| clk_core reset mid-row, a packet on the wire             | 1       | packet completed, abort packet      |
| row 0 in the first cycle after the clk_core reset        | 1       | no packet                           |
| clk_tx reset mid-packet                                  | 1       | packet cut, restart status packet   |
| clk_sys reset for 336 us                                 | 7       | forwarded, 2 stale status packets   |
| cfg_enable clear for a frame, then from row 3 of the next| 2       | no packet, then forwarded           |
| core skips row 4                                         | 1       | abort packet                        |
| clk_tx at a tenth of its rate for five frames            | 6       | 2 lost with abort, no bad pixel     |

A status flag set in clk_sys reached the link in 0.08 us, and the trigger in
the first cycle after the clk_sys reset got its status packet. The full-size
run (`make test-net-full`, 1280 columns, 800 rows, three frames) sent 4,800
data packets of 1,362 bytes on the wire (10.896 us), 523.2 Mb/s of data on
the wire and 491.7 Mb/s of payload for a 33.32 ms frame, and at most 1,346
bytes were waiting to be sent. The Icarus run (`make xcheck-net`) saw no
unknown output after reset.

The checks were seen to fail on bad inputs. A flipped wire bit (`--corrupt`)
fails on the FCS, and thirteen of fourteen faults planted in copies of the
RTL were caught: the IPv4 constant sum, the UDP length, the gap, the CRC
preset, the write pointer rewind, the row order, the frame close at end of
frame, the queue space test, the payload read lead, the stale flag, the
restart status, the trigger snapshot and the FIFO catch register. The
fourteenth, which lets the bridge keep writing a row after a refused entry,
gives the same packets here, because the FIFO stays full to the end of the
row once it refuses, and the framer closes such a frame with an abort either
way. A lint warning, a missing committed-seed pass and a width mismatch of
the full run each fail their target.

## Not Checked

Hold time is not reported out of context, and the RGMII output timing needs
the top level and the assumed PHY delay, so both are left to the full design
run. The crossings are listed with their routed delays but carry no
constraint. The receive path is not built.