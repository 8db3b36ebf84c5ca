Pin and bank plan
=================

The LFE5U-85F in the CABGA554 package has 259 user I/O in eight banks. We use
140 of them in six banks. The analog card links sit on the left edge at 2.5 V,
because the true LVDS output drivers need it. Ethernet, the PPS input and the
isolated lines sit on the top edge, and the SDRAM on the right edge, all at
3.3 V. The pin table ``constraints/pins.csv`` is the source. ``tools/gen_lpf.py``
writes ``constraints/mirabilite.lpf`` from it, and ``tools/check_pins.py``
checks the table and the LPF against the top level and the device database.

Banks
-----

====  ======  =====  ====  ====  ==============================================
Bank  Edge    VCCIO  I/O   Used  Use
====  ======  =====  ====  ====  ==============================================
0     top     3.3 V  32    32    oscillator, 31 isolated inputs
1     top     3.3 V  40    40    RGMII with management (15), PPS, 24 isolated
                                 lines
2     right   3.3 V  32    30    SDRAM control and address (21), 9 isolated
                                 outputs
3     right   3.3 V  48    18    SDRAM data and byte masks
6     left    2.5 V  48    6     input link
7     left    2.5 V  32    14    both output links, two heartbeat inputs
4     bottom  3.3 V  14    0     unused
8     bottom  3.3 V  13    0     configuration flash
====  ======  =====  ====  ====  ==============================================

Where the board notes disagree with the database
------------------------------------------------

We keep the device database in both cases.

* The top banks hold 32 + 40 = 72 pins. Ethernet needs 15, the isolated lines
  64, and the oscillator and PPS one each, which is 81. The 9 that do not fit
  are isolated outputs (``dout[23]`` to ``dout[31]``) in bank 2 at 3.3 V.
* The database lists 14 user I/O in bank 4 on the bottom edge (balls AA22 to
  AB26), although the board notes say the bottom edge has none. The board
  leaves them unconnected and the checker refuses any pin there.

Oscillator input
----------------

The upper-left PLL has two dedicated reference inputs: ULC_GPLL1T_IN at A2 in
bank 0 and ULC_GPLL0T_IN at C2 in bank 7. Both reach the PLL's reference
selector without general routing, which we confirmed by routing each. We use
A2, for these reasons:

* the oscillator is a 3.3 V part, and bank 7 is a 2.5 V bank;
* C2 and C1 form one of the eight true-LVDS A/B pairs of bank 7, and keeping
  it free leaves two spare pairs beside the six the output links use.

The oscillator must also feed PLL_ETH. A2 is not a PCLK pin, so that branch
leaves the pad through general routing to a primary clock buffer (DCCA) and
then runs on the primary network to the upper-right PLL.

Interfaces
----------

* RGMII uses the first 16 balls of bank 1. ``eth_rxc`` is on PCLKT1_1 (E13) so
  that it enters the primary network without general routing.
* The 16 SDRAM data lines and both byte masks sit together in bank 3, rows 47
  to 71. ``sdram_clk`` is on the A pin J21 with its B pin K21 left unconnected,
  which keeps a switching neighbour away from the clock.
* Each LVDS port is placed on the A pin of a true A/B pair, and its N side is
  the B pin of the same pair. The LPF constrains only the P side and nextpnr
  places the N side. The input link's clock is on PCLKT6_1 (H3, J3), and its
  data pairs use the on-chip 100 ohm termination.
* Each output link has its clock pair between its two data pairs in bank 7.
  The heartbeat inputs are LVCMOS25 with a pull-down, so an unplugged card
  reads as a stopped heartbeat.
* The isolated inputs have pull-ups, and the isolated outputs are 0 when
  de-energized.

Checks
------

``tools/check_pins.py`` exits non-zero on any of these:

* a port bit of ``mirabilite_top`` without exactly one pin, or a pin for a
  port that does not exist, or a port line it cannot parse;
* a ball that is not a user I/O of the package, is used twice, or whose bank
  column is wrong;
* an I/O standard whose VCCIO differs from its bank's (LVDS and LVCMOS25 only
  in banks 6 and 7, LVCMOS33 only in banks 0 to 3), or any pin in banks 4 and
  8;
* an LVDS P side that is not an A pin of a left-edge bank, or an N side that
  is not the B pin of the same pair;
* ``clk25`` off a dedicated input of the upper-left PLL, ``eth_rxc`` off a
  bank 1 PCLK pin, or ``ain_clk`` off PCLKT6_1;
* a pin count other than 140, an unknown attribute, or an LPF that differs
  from what ``tools/gen_lpf.py`` writes.

``tests/pins/test_check_pins.py`` plants one fault of each kind in a copy of
the inputs and expects a rejection. ``tests/pins/check_clock_routes.sh``
places and routes the top level and checks in the nextpnr log that the
oscillator reaches PLL_SYS on its reference input and that CLKOP reaches the
bank 7 edge clock synchronizer on the dedicated route.

Pins
----

The N rows are the B pins of LVDS pairs. They are recorded in the table but
are not top-level ports.

======================  ======  ======  ==========
Port                    Ball    Bank    Standard
======================  ======  ======  ==========
``clk25``               A2      0       LVCMOS33
``din[0]``              A3      0       LVCMOS33
``din[1]``              B4      0       LVCMOS33
``din[2]``              A4      0       LVCMOS33
``din[3]``              D5      0       LVCMOS33
``din[4]``              C5      0       LVCMOS33
``din[5]``              E6      0       LVCMOS33
``din[6]``              D6      0       LVCMOS33
``din[7]``              C6      0       LVCMOS33
``din[8]``              B6      0       LVCMOS33
``din[9]``              A5      0       LVCMOS33
``din[10]``             A6      0       LVCMOS33
``din[11]``             A8      0       LVCMOS33
``din[12]``             A9      0       LVCMOS33
``din[13]``             B8      0       LVCMOS33
``din[14]``             C8      0       LVCMOS33
``din[15]``             E8      0       LVCMOS33
``din[16]``             D8      0       LVCMOS33
``din[17]``             D9      0       LVCMOS33
``din[18]``             C9      0       LVCMOS33
``din[19]``             E10     0       LVCMOS33
``din[20]``             D10     0       LVCMOS33
``din[21]``             C10     0       LVCMOS33
``din[22]``             B10     0       LVCMOS33
``din[23]``             A10     0       LVCMOS33
``din[24]``             A11     0       LVCMOS33
``din[25]``             C11     0       LVCMOS33
``din[26]``             B11     0       LVCMOS33
``din[27]``             E11     0       LVCMOS33
``din[28]``             D11     0       LVCMOS33
``din[29]``             A12     0       LVCMOS33
``din[30]``             A13     0       LVCMOS33
``eth_rxc``             E13     1       LVCMOS33
``eth_rx_ctl``          E14     1       LVCMOS33
``eth_rxd[0]``          D13     1       LVCMOS33
``eth_rxd[1]``          D14     1       LVCMOS33
``eth_rxd[2]``          C13     1       LVCMOS33
``eth_rxd[3]``          C14     1       LVCMOS33
``eth_txc``             B13     1       LVCMOS33
``eth_tx_ctl``          B14     1       LVCMOS33
``eth_txd[0]``          A14     1       LVCMOS33
``eth_txd[1]``          A15     1       LVCMOS33
``eth_txd[2]``          D16     1       LVCMOS33
``eth_txd[3]``          E16     1       LVCMOS33
``eth_mdc``             B16     1       LVCMOS33
``eth_mdio``            C16     1       LVCMOS33
``eth_rst_n``           A16     1       LVCMOS33
``pps``                 A17     1       LVCMOS33
``din[31]``             B17     1       LVCMOS33
``dout[0]``             C17     1       LVCMOS33
``dout[1]``             D17     1       LVCMOS33
``dout[2]``             E17     1       LVCMOS33
``dout[3]``             C18     1       LVCMOS33
``dout[4]``             D18     1       LVCMOS33
``dout[5]``             E19     1       LVCMOS33
``dout[6]``             D19     1       LVCMOS33
``dout[7]``             C19     1       LVCMOS33
``dout[8]``             B19     1       LVCMOS33
``dout[9]``             A18     1       LVCMOS33
``dout[10]``            A19     1       LVCMOS33
``dout[11]``            A21     1       LVCMOS33
``dout[12]``            A22     1       LVCMOS33
``dout[13]``            B21     1       LVCMOS33
``dout[14]``            C21     1       LVCMOS33
``dout[15]``            D21     1       LVCMOS33
``dout[16]``            E21     1       LVCMOS33
``dout[17]``            C22     1       LVCMOS33
``dout[18]``            D22     1       LVCMOS33
``dout[19]``            A23     1       LVCMOS33
``dout[20]``            B23     1       LVCMOS33
``dout[21]``            A24     1       LVCMOS33
``dout[22]``            A25     1       LVCMOS33
``dout[23]``            C25     2       LVCMOS33
``dout[24]``            C26     2       LVCMOS33
``dout[25]``            C23     2       LVCMOS33
``dout[26]``            C24     2       LVCMOS33
``dout[27]``            D23     2       LVCMOS33
``dout[28]``            D24     2       LVCMOS33
``dout[29]``            B26     2       LVCMOS33
``dout[30]``            B24     2       LVCMOS33
``dout[31]``            D25     2       LVCMOS33
``sdram_cke``           E26     2       LVCMOS33
``sdram_cs_n``          E24     2       LVCMOS33
``sdram_ras_n``         D26     2       LVCMOS33
``sdram_cas_n``         F25     2       LVCMOS33
``sdram_we_n``          F26     2       LVCMOS33
``sdram_ba[0]``         E23     2       LVCMOS33
``sdram_ba[1]``         F24     2       LVCMOS33
``sdram_a[0]``          F22     2       LVCMOS33
``sdram_a[1]``          F23     2       LVCMOS33
``sdram_a[2]``          H22     2       LVCMOS33
``sdram_a[3]``          H21     2       LVCMOS33
``sdram_a[4]``          H23     2       LVCMOS33
``sdram_a[5]``          L22     2       LVCMOS33
``sdram_a[6]``          K22     2       LVCMOS33
``sdram_a[7]``          J23     2       LVCMOS33
``sdram_a[8]``          M21     2       LVCMOS33
``sdram_a[9]``          M23     2       LVCMOS33
``sdram_a[10]``         K23     2       LVCMOS33
``sdram_a[11]``         L23     2       LVCMOS33
``sdram_a[12]``         N21     2       LVCMOS33
``sdram_clk``           J21     2       LVCMOS33
``sdram_dq[0]``         H24     3       LVCMOS33
``sdram_dq[1]``         J24     3       LVCMOS33
``sdram_dq[2]``         H25     3       LVCMOS33
``sdram_dq[3]``         H26     3       LVCMOS33
``sdram_dq[4]``         K25     3       LVCMOS33
``sdram_dq[5]``         J26     3       LVCMOS33
``sdram_dq[6]``         K24     3       LVCMOS33
``sdram_dq[7]``         L24     3       LVCMOS33
``sdram_dqm[0]``        L25     3       LVCMOS33
``sdram_dq[8]``         M26     3       LVCMOS33
``sdram_dq[9]``         K26     3       LVCMOS33
``sdram_dq[10]``        L26     3       LVCMOS33
``sdram_dq[11]``        N26     3       LVCMOS33
``sdram_dq[12]``        N25     3       LVCMOS33
``sdram_dq[13]``        N24     3       LVCMOS33
``sdram_dq[14]``        M24     3       LVCMOS33
``sdram_dq[15]``        P23     3       LVCMOS33
``sdram_dqm[1]``        P22     3       LVCMOS33
``ain_clk (P)``         H3      6       LVDS
``ain_clk (N)``         J3      6       LVDS
``ain_d[0] (P)``        K2      6       LVDS
``ain_d[0] (N)``        J1      6       LVDS
``ain_d[1] (P)``        L2      6       LVDS
``ain_d[1] (N)``        M1      6       LVDS
``aout0_d[0] (P)``      D4      7       LVDS
``aout0_d[0] (N)``      D3      7       LVDS
``aout0_clk (P)``       D2      7       LVDS
``aout0_clk (N)``       E1      7       LVDS
``aout0_d[1] (P)``      F2      7       LVDS
``aout0_d[1] (N)``      F1      7       LVDS
``aout0_hb``            E3      7       LVCMOS25
``aout1_d[0] (P)``      F5      7       LVDS
``aout1_d[0] (N)``      F4      7       LVDS
``aout1_clk (P)``       J6      7       LVDS
``aout1_clk (N)``       K6      7       LVDS
``aout1_d[1] (P)``      K5      7       LVDS
``aout1_d[1] (N)``      J4      7       LVDS
``aout1_hb``            H4      7       LVCMOS25
======================  ======  ======  ==========
