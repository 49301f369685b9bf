=================
Pin and bank plan
=================

The pins, banks and I/O standards are the same in both variants. The 40 LVDS pairs are on the
left and right sides at VCCIO 2.5 V, 12 inputs and 8 outputs on each side, so that each side's
lanes are served by the edge clock, PLL and word clock of that side. The reference clock and the
host port are on the top side at VCCIO 3.3 V. The plan is kept in ``constraints/pin_plan.yaml``,
and ``constraints/tpg.lpf`` applies it. ``scripts/check_constraints.py`` checks the LPF and both
tables of this document against the plan and against the package database of the Trellis
installation, and runs in ``make test``.


Banks
=====

==== ====== ===== ===============================
Bank Side   VCCIO Use
==== ====== ===== ===============================
0    top    3.3 V reference clock, host port
1    top    open  unused
2    right  2.5 V output lanes 8 to 15
3    right  2.5 V input lanes 12 to 23
4    bottom open  unused
6    left   2.5 V input lanes 0 to 11
7    left   2.5 V output lanes 0 to 7
8    bottom open  configuration
==== ====== ===== ===============================

Input lanes use the C/D pairs of banks 6 and 3 and output lanes the A/B pairs of banks 7 and 2,
because only A/B pairs have true LVDS output drivers. The package database lists no bank 5. The
banks marked open get no VCCIO statement in the LPF, and their voltage is free on the board.


Ports
=====

A lane port names its true pin, and the complement pin is taken with it. The input lanes use the
100 ohm differential termination in the device. The output lanes are terminated at the far end by
the downstream board. The LPF sets no drive strength, slew rate or pull mode, so the device
defaults apply to the 3.3 V pins.

============ === === ========== ==== ==== ===== ============ ====================
Port         Dir Pin Complement Pair Bank VCCIO I/O standard Termination
============ === === ========== ==== ==== ===== ============ ====================
``ref_clk``  in  A2                  0    3.3 V LVCMOS33     none
``spi_sck``  in  A12                 0    3.3 V LVCMOS33     none
``spi_cs_n`` in  A10                 0    3.3 V LVCMOS33     none
``spi_mosi`` in  A11                 0    3.3 V LVCMOS33     none
``spi_miso`` out C10                 0    3.3 V LVCMOS33     none
``rx_p[0]``  in  H2  H1         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[1]``  in  K3  L3         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[2]``  in  K1  L1         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[3]``  in  N3  M3         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[4]``  in  P6  N4         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[5]``  in  R6  T4         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[6]``  in  U6  U4         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[7]``  in  W5  W6         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[8]``  in  R3  P3         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[9]``  in  T2  R1         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[10]`` in  U1  T1         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[11]`` in  W2  W3         CD   6    2.5 V LVDS         100 ohm differential
``rx_p[12]`` in  H25 H26        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[13]`` in  K24 L24        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[14]`` in  K26 L26        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[15]`` in  N24 M24        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[16]`` in  P21 N23        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[17]`` in  R21 T23        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[18]`` in  U21 U23        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[19]`` in  W22 W21        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[20]`` in  R24 P24        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[21]`` in  T25 R26        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[22]`` in  U26 T26        CD   3    2.5 V LVDS         100 ohm differential
``rx_p[23]`` in  W25 W24        CD   3    2.5 V LVDS         100 ohm differential
``tx_p[0]``  out C2  C1         AB   7    2.5 V LVDS         none
``tx_p[1]``  out D4  D3         AB   7    2.5 V LVDS         none
``tx_p[2]``  out D2  E1         AB   7    2.5 V LVDS         none
``tx_p[3]``  out F2  F1         AB   7    2.5 V LVDS         none
``tx_p[4]``  out F5  F4         AB   7    2.5 V LVDS         none
``tx_p[5]``  out J6  K6         AB   7    2.5 V LVDS         none
``tx_p[6]``  out K5  J4         AB   7    2.5 V LVDS         none
``tx_p[7]``  out K4  L4         AB   7    2.5 V LVDS         none
``tx_p[8]``  out C25 C26        AB   2    2.5 V LVDS         none
``tx_p[9]``  out D23 D24        AB   2    2.5 V LVDS         none
``tx_p[10]`` out D25 E26        AB   2    2.5 V LVDS         none
``tx_p[11]`` out F25 F26        AB   2    2.5 V LVDS         none
``tx_p[12]`` out F22 F23        AB   2    2.5 V LVDS         none
``tx_p[13]`` out J21 K21        AB   2    2.5 V LVDS         none
``tx_p[14]`` out K22 J23        AB   2    2.5 V LVDS         none
``tx_p[15]`` out K23 L23        AB   2    2.5 V LVDS         none
============ === === ========== ==== ==== ===== ============ ====================

The reference is on A2, the dedicated input of the upper-left PLL, and reaches the right PLL over
the primary clock network. SCK is on A12, a primary clock pin, so the SPI shift logic is clocked
from the global network. Variant B leaves input lanes 10, 11, 22 and 23 without a receiver, but
their pins, I/O cells, delay lines and gearing stay in the shell, so the shell is the same in both
variants.
