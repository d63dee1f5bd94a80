Lane with registered channel copies
===================================

The first placed lane met setup with placement wire estimates (+37.8 ps at
SS) but a global route of the same placement gave -305.5 ps, and a later
placement of the same RTL -590.1 ps with a TNS of -100.5 ns. The worst paths
started at the decrypt unit's keystream read pointer and fanned the staging
claims and selects out over the 220 um SRAM row to every bank's write and
read muxes, with 51 to 86 loads on each select.

We moved the bank claims into registers in the logic band and gave each
bank pair's channel its own registers for enable, write, row and write data,
loaded one cycle after the claim, and a read register that picks bank *p* or
*p* + 4 locally. The keystream queue now shifts, so its head is always entry
0 and the read pointer's mux is gone. Read data reaches the logic band four
cycles after the claim instead of two, so a word takes seven cycles through
decryption (the AES unit needs ten a block) and a lane offers a line at most
every seven cycles. The lane's ports and record order are unchanged. The
lane unit bench (eight runs) and the top-level bench (twelve runs,
108.34 Gb/s) pass, and 16 KB records still keep the AES unit busy in every
cycle.

The flop count rose from 7,085 to 7,903 (512 read registers and a 256-bit
copy of the ingress beat), which is 247 a chain with 32 chains, over the
project's planning figure of 225. The lane now has 36 chains.

.. list-table:: ``make synth-lane`` and ``make place-lane`` at SS
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells, flops
     - 44,205, 7,085
     - 46,482, 7,903
   * - Placed setup WNS, placement wires
     - +33.7 ps
     - +84.7 ps
   * - Setup WNS and TNS with global-route wires
     - -590.1 ps, -100,494.6 ps
     - -204.0 ps, -1,607.0 ps
   * - Global-route overflow (10 iterations)
     - 316
     - 813
   * - Cell area, utilization
     - 6,321.3 um2, 53.7%
     - 6,594.9 um2, 53.4%

The paths that still fail with global-route wires are channel write-data
registers fed from the shared beat copy or the write buffer, such as beat
bit 207 through one BUFx5 to banks 1, 3, 5 and 7, with about 980 ps of
unbuffered wire. There is no logic left on them, so buffering the long nets
after global route should close them. The clock tree of this placement took 92 s. Its global route, timed before
repair, gave -310.0 ps of setup at SS and -222.4 ps of hold at FF, and it was
stopped by its 50-minute time-out while the router was still iterating on
the overflow, so repair on global-route parasitics did not run. The higher
overflow is not yet explained.
