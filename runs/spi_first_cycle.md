# First cycle after the power-on releases of the SPI slave and the bridge, at c25b637

The SPI slave and the bridge leave reset only at power-on, and neither release had been tested at
its first cycle. The SPI slave is released when `power_on_n` rises on the 16th reference edge,
and the bridge when `rst_shell_n` rises two core cycles after the left PLL locks. The scenario
`power_on_port` starts one transfer in the SPI slave's first SCK cycle after its release (CS_N low
at the release, the first rising edge 20 ns later, the bound of the release path in the crossing
list). In four of its runs SCK is held low before the issuing edge, so that the request reaches
the bridge in a chosen core cycle around the bridge's release cycle. The testbench measures both
releases and the cycle in which the toggle leaves the bridge's synchronizer at the design, and
checks the answer against the rule of doc/interface.rst.

| Run | Transfer | Bridge cycle reached | Answer |
|---|---|---:|---|
| `spi_read` | `SHELL_ID` read at 25 MHz | -5 | `8'h00`, zero data |
| `spi_write` | `SPY_POINTER` write of 0x03A5 at 25 MHz | +53 | `8'h01`, read back 0x03A5 |
| `bridge_reset_cycle` | `SHELL_ID` read, SCK held | -1 | `8'h00`, zero data |
| `bridge_release_cycle` | `SHELL_ID` read, SCK held | 0 | `8'h01`, 0x5001 |
| `bridge_first_cycle` | `ID` read, SCK held | +1 | `8'h02`, no `reg_req` |
| `spi_planted_early` | as `spi_write`, one SCK period early | | must fail |
| `bridge_planted_early` | as `bridge_release_cycle`, one core cycle early | | must fail |

The six runs other than `spi_read` were first run at 48f5c8b, one variant at a time, with the
two neighbouring scenarios:

    tb/top/run_top.py --variants a --tests power_on_port core_release_access spi_first_edge \
      --jobs 2 --latency 1118 --build build/top

All six passed on both variants, the planted ones as caught, and `core_release_access` and
`spi_first_edge` passed beside them with 1,118 bit times on all seven latency runs of each variant.
5ea8d6d added `spi_read` and the release times to the result line, and c25b637 took the SCK count
and the first rise after the release in one process. The whole top-level set was
then run on both variants with the stub self-test, the command of `make test-top`:

    tb/top/run_top.py --selftest --variants a b --length ci --jobs 2 --latency 1118 \
      --build build/top_full

At c25b637 the stub self-test and every run of both variants (76 a variant) passed, except the
four `half_move` runs from `half` 0 to 1, which stay listed misses, with 1,118 bit times on all 140
latency runs. In every `power_on_port` run of both variants `power_on_n` rose at 387.5 ns, the
first rising SCK edge came 20.0 ns later and the bridge's release cycle began at 1112.5 ns, the
eighth cycle of `clk_core`.

```
[2728 ns] power-on: SPI slave released at 387.5 ns, first SCK rise 20.0 ns after it; bridge release cycle from 1112.5 ns (core cycle 8); read 7f00 reached the bridge -5 core cycles after its release cycle, answer 00 0000
[2791 ns] power-on: SPI slave released at 387.5 ns, first SCK rise 20.0 ns after it; bridge release cycle from 1112.5 ns (core cycle 8); read 7f00 reached the bridge -1 core cycles after its release cycle, answer 00 0000
[2807 ns] power-on: SPI slave released at 387.5 ns, first SCK rise 20.0 ns after it; bridge release cycle from 1112.5 ns (core cycle 8); read 7f00 reached the bridge 0 core cycles after its release cycle, answer 01 5001
[2824 ns] power-on: SPI slave released at 387.5 ns, first SCK rise 20.0 ns after it; bridge release cycle from 1112.5 ns (core cycle 8); read 0000 reached the bridge 1 core cycles after its release cycle, answer 02 0000
PASS top/b/power_on_port_spi_planted_early (planted fault caught (13 s; power-on: transfer not started in the SPI slave's first cycle after its release at 387.5 ns: first SCK rise after the release is edge 1 of the transfer, 20.0 ns after it, bit count 0 then 1; ...
PASS top/b/power_on_port_bridge_planted_early (planted fault caught (13 s; power-on: request reached the bridge -1 core cycles after its release cycle, expected 0 | power-on: a request -1 core cycles after the bridge's release cycle is answered 00, the scenario expects 01 | ...
```

| Release | Before | After |
|---|---|---|
| SPI slave, power-on | no transfer in its first SCK cycle | first rising edge 20.0 ns after the release, asserted, on both variants |
| bridge, power-on | no request timed on its release | last reset cycle, release cycle and the cycle after, asserted, on both variants |

## Planted faults

The two planted runs stay in CI. In addition, two copies of shell files were built in place of
the committed ones for one run of `power_on_port` on variant A each (`--replace`, at 48f5c8b,
before `spi_read` was added):

- `spi_slave.sv` whose shift register takes zeros for the first two rising SCK edges after the
  release (`awake` flops reset by `power_on_n`). All four unplanted runs failed, `spi_write` with
  `write 7f05 53 core cycles after the bridge's release cycle answers 02 with 0000, expected 01`.
- `reg_bridge.sv` that keeps its registers in reset for one cycle after `rst_n` rises.
  Only `bridge_release_cycle` failed (`read 7f00 0 core cycles after the bridge's release cycle
  answers 00 with 0000, expected 01`), and the runs on the cycles before and after it passed.

## Transfer in progress at the SPI slave's release

The SPI slave clears its header registers on `power_on_n` but not its bit counter, which only CS_N
clears. A read whose cycle 15 comes before the release and whose cycle 39 comes after it is
issued as a write of its data field to address 0x0000. This was run once on variant A with the
reference started 30 periods late (`+ref_delay=30`) and a CLOCK_STATUS read with cycle 15 at
20 ns before the release, in a scratch copy of the testbench that is not committed:

```
[1117.5 ns] TRACE sck rise: count 16, power_on_n 0, frame_read 0, frame_addr 0000, toggle 0, write 0, addr 0000, wdata 0000
[1137.5 ns] TRACE power_on_n rises
[1862.5 ns] TRACE core edge 7: bridge rst_n 1, last_request 0, answer_toggle 0, answer_code 00, rst_core_n 0
[2077.5 ns] TRACE sck rise: count 40, power_on_n 1, frame_read 0, frame_addr 0000, toggle 1, write 1, addr 0000, wdata 0000
[2112.5 ns] TRACE core edge 22: bridge rst_n 1, last_request 1, answer_toggle 1, answer_code 02, rst_core_n 0
```

The read was answered `8'h02` with zero data, an answer that the power-on row of
doc/interface.rst does not give for a shell register. The core datapath is always in reset at that
time, so the write to the read-only `ID` has no effect. With the reference running from
configuration, cycle 15 of any transfer comes at least 600 ns after configuration and so after
the release, 16 reference cycles (400 ns) in. The case needs a reference that starts more than
about 200 ns after configuration, and a bridge out of reset by cycle 39, which the lock time of
the left PLL decides on the device. The shell RTL was not changed.

## Not checked

The runs are in Verilator only, on the RTL. The testbench infers the bridge's take from its
ports and state, so the late bridge copy was caught by its answer alone. The release of `power_on_n` is asynchronous to SCK
and has no recovery check in simulation, so the 20 ns is the bound of the crossing list and not a
routed figure. The bridge
runs hold SCK low before the issuing edge and are timed from the reference edges and the first
core edges, which a host cannot see. The lock time of the left PLL on the device, and so the
answer to a read started in the SPI slave's first cycle at 25 MHz, was not measured.
