# SPI shift register clear, at a6f9d91

`spi_slave.sv` clears `shift_out` while CS_N is high. With that clear dropped (line 98 reduced to
`;`) every test of `make test` passed at e5a03f0. In a full transfer the falling edges of cycles 48
to 55 shift the response out and leave the register empty, and the tests compared only the read data
(cycles 24 to 39) and the response (cycles 48 to 55). A transfer cut short in its read data or its
response leaves bits behind, and without the clear the next transfer shifts them out in cycles 0 to
15 and MISO can be high between transfers.

`tb_host_port` now compares every MISO bit outside the read data and the response with zero,
samples MISO 1 ns after CS_N rises and before it falls, and cuts two reads of register 0x0005
(0x1234) short, after 30 SCK cycles (0x8D00 left in the register, MISO high) and after 52 (0x1000
left, MISO low). Each is followed by full transfers.

| RTL | Testbench | Result |
|---|---|---|
| a6f9d91 | a6f9d91 | PASS |
| a6f9d91, line 98 of `spi_slave.sv` dropped | e5a03f0 | PASS |
| a6f9d91, line 98 of `spi_slave.sv` dropped | a6f9d91 | FAIL, 3 failures |

The failing lines of the last run:

```
FAIL:  read 0006: miso 8d000000ab0001 outside the read data and response
FAIL: write 0006: miso 10000000000001 outside the read data and response
FAIL: miso high at 3 samples with cs_n high
```

The same fault is row 5 of `tests/faults/table.csv` (operator `drop-statement`, check
`make test-host-port`), which `make faults` plants in a copy of the tree.
