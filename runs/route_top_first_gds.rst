Top: first pass to GDS and sign-off
===================================

The global route of ``scan_order_top`` kept 50 overflow, so the route
stage stopped and ``make route-top-congested`` took its saved database
through detailed route, fill and the final stage in
``build/tlsrx_top/congested``, without the repair after global route. This
is the first routed top and its first GDS. The lanes in it are the routed
lane before its ECO, whose views and GDS the top reads.

Detailed route
--------------

The router ran two iterations on eight threads (35 and about 33 minutes)::

    [INFO DRT-0199]   Number of violations = 116852.
    [INFO DRT-0199]   Number of violations = 52043.
    [INFO FLW-0131] 35527 routing violations left.

Fill covered every row site (1,447,951 filler instances), and the final
stage wrote the DEF, netlist, GDS (390 MB, the lanes' layout merged from
the routed lane) and the flow's own extraction.

Timing on the flow's extraction
-------------------------------

::

    [INFO FLW-0101] Final slow: setup WNS -1066.3 ps, TNS -657394.3 ps, hold WNS -642.0 ps, TNS -1082299.0 ps
    [INFO FLW-0101] Final fast: setup WNS -757.4 ps, TNS -126144.7 ps, hold WNS -545.1 ps, TNS -1073346.2 ps

After the tree stage the top read -623.0 ps setup and -153.1 ps hold at
SS. The worst setup paths are still the scan input ports
(``scan_in[225]`` to its stage flop, -1,066.3 ps). The worst hold path
shows what the unrepaired, congested route did to the clock: a leaf net of
30 registers in the third drain column carries 95.4 fF, and its far
register sees a 781.6 ps clock slew::

    13  100.0   21.6   30.9  842.5 ^ wire35016/Y (BUFx16f_ASAP7_75t_SL)
     1    0.9   45.0  380.0 1222.5 ^ clk_trim_3735971/Y (BUFx4_ASAP7_75t_L)
    30   95.4   86.4   47.2 1269.7 ^ clkbuf_leaf_103_clk_regs/Y (BUFx8_ASAP7_75t_L)
               781.6  261.1 1530.8 ^ gen_column[2].u_drain/line_last_byte_out[4]$_DFF_P_/CLK
                           -642.0   slack (VIOLATED)

The tree is built without non-default rules (the reason is in
``top_cts.tcl``), so its nets compete for the same tracks in the spine's
crowded east end. Timing of this layout is not meaningful until the
overflow is gone and the router converges.

Netlist names
-------------

Yosys refused the first netlist of this layout::

    ERROR: Cannot add cell `\lane_clock_east' because a signal with the same name was already created

The tree stage named the lane branch's buffers and their nets alike
(``lane_clock_west`` and ``lane_clock_east``). ``top_cts.tcl`` now names
the nets ``lane_clock_west_net`` and ``lane_clock_east_net``. The database
of this pass was renamed the same way in a one-off session (``$net rename``
on the two nets, then ``write_db`` and ``write_verilog`` as the final
stage writes them), which changes no shape, so the next ``make route-top``
gives the same netlist from the committed scripts.

Own checks on this layout
-------------------------

::

    CELL_REPORT PASS tlsrx_top: 69153 logic cells, SLVT 70 (0.10%, limit 28%), 0 excluded, 1457585 physical-only, 8 macros
    SCAN_ISOLATION PASS tlsrx_top: 288 lane scan outputs reach only scan_out ports through one stage flop
    RESET_XCHECK PASS: 10 control outputs known for 89 clk cycles after reset, three register reads (netlist)

The reset check ran on the top's final netlist with the lane's netlist
after its ECO. The scan shift check at first found no chain through the
top, because the top registers each scan port in a plain flop, which the
check did not follow; it now takes a plain flop's data input as a chain
stage where the net reaches no scan input, and its three cases still give
their verdicts.

The scan shift check then passed on the routed top with the lane's netlist
after its ECO::

    SCAN_SHIFT PASS tlsrx_top: every chain shifted a 287-cycle pattern; 360 chains, 77019 flops, longest 222

The clock tree check, on sign-off's extraction of this layout::

    CLOCK_TREE FAIL tlsrx_top slow: clk skew 637.5 ps over 60 ps at 13740 registers; ... clk registers mean 1076.5 skew 637.5, ctrl_clk registers mean 926.2 skew 4.9 ps
    CLOCK_TREE FAIL tlsrx_top fast: clk skew 553.9 ps over 60 ps at 13740 registers

Six of the eight lanes' registers arrive 150 to 203 ps ahead of the top's
mean at SS, because the congested route made the top's own leaves late.

Flat timing
-----------

``make check-flat-timing`` read the top's netlist of this pass with eight
copies of the lane's netlist after its ECO, sign-off's SPEF of each level
and each mode's SDC, one corner a session::

    FLAT_TIMING FAIL slow func: setup WNS -670.7 ps, TNS -156364.4 ps over 2175 endpoints; hold WNS -545.4 ps, TNS -275279.7 ps over 3662 endpoints
    FLAT_TIMING FAIL slow shift: hold WNS -370.4 ps, TNS -18924.9 ps over 331 endpoints; setup WNS 5200.0
    FLAT_TIMING FAIL fast func: setup WNS -462.3 ps, TNS -5542.5 ps over 45 endpoints; hold WNS -468.5 ps, TNS -470642.1 ps over 8333 endpoints
    FLAT_TIMING FAIL fast shift: hold WNS -377.8 ps, TNS -33485.8 ps over 1014 endpoints; setup WNS 5895.5

The worst setup paths are the scan input ports into their stage flops
(``scan_in[225]``), and the worst hold paths run from the lanes' drain
line registers into the third drain column, whose leaf has the slow clock
shown above::

    Startpoint: gen_lane[2].u_lane/u_drain/u_line.u_register.q[121]$_SDFF_PN1_
    Endpoint: gen_column[2].u_drain/line_last_byte_out[4]$_DFF_P_
                                -545.4   slack (VIOLATED)

The full reports are ``build/checks/flat_timing/*.rpt``.

Sign-off
--------

``signoff run signoff/tlsrx_top.toml -D layout=congested`` ran in three
parts, each with ``--only``: the function checks and size (their own
``--out``), the logic, layout and timing checks, and the decks (their own
``--out``). The first two reported::

    PASS  lock, design, bench, coverage, mutants, size
    FAIL  gatesim      24 of 25 items passed      (only the stale pending row)
    FAIL  equiv        6 of 7 items passed        (only the stale pending row)
    FAIL  placement    4 of 5 items passed        (only the stale pending row)
    FAIL  corners      11 of 12 items passed      (only the stale pending row)
    FAIL  parasitics   3 of 4 items passed        (only the stale pending row)
    FAIL  grid         7 of 8 items passed        (only the stale pending row)
    FAIL  antenna      0 of 1 items passed        (the kit has no antenna rules; only the stale pending row)
    OPEN  structure    4 of 6 items passed
    OPEN  crossings    1 of 2 items passed
    OPEN  rtl          3 of 6 items passed
    OPEN  electrical   1 of 13 items passed
    OPEN  slack        15 of 30 items passed

The rows that failed only on their own pending entry are removed. The
open ones:

- ``slack``: setup -760.8 ps at SS (``scan_in[225]`` into its stage flop,
  1,735 endpoints), output setup -242.0 ps (``cpl_data[28]``), hold
  -566.3 ps at SS and -476.2 ps at FF (the lanes' drain outputs into the
  third drain column), pulse width -463.4 ps at a drain column clock pin.
- ``electrical``: 1,268 pins over the 0.32 ns slew limit at SS (worst
  1.325 ns) and 79 over their capacitance limit.
- ``rtl``: synthesis merged the reset pipeline's copies, so
  ``column_reset_n[1:3]``, ``lane_reset_n[1:7]`` and one of the two
  half-die stages are gone from the netlist, and the reset of lanes 0, 1,
  4 and 5 and 8,068 registers downstream differ from the RTL in the
  check's random cycles; two outputs (``wr_awuser[8]``, ``wr_wstrb[0]``)
  are unmatched. Equivalence with the synthesized netlist passes, so this
  comes from synthesis, not from the layout. It also means one register
  drives the reset of every lane across the die.
- ``structure``: 32 constant outputs (``axil_bresp``, ``axil_rresp``,
  ``cpl_data[55]`` and more) and 37 unread inputs (address bits 1:0 and
  unused write data) are by design but not yet listed under ``[[allow]]``.
- ``crossings``: 16 crossings from the lanes' ``res_verdict[2]``, which
  the lane ties to zero, so its timing view gives it no clock.

The remaining layout checks (macros, routing, power, IR drop, clocks and
the SDC checks) had not reported when the session ended. The decks' first
run was killed by the kernel for memory beside the other parts::

    Out of memory: Killed process 32108 (python3) total-vm:23138480kB, anon-rss:21498408kB

and the second, alone on two jobs, reported LVS and was still running the
DRC deck over its windows at the end::

    OPEN  lvs          6 of 7 items passed, 1644 s
            fail shorts: 773 shorts: wr_wdata[12] to wr_wdata[97], VDD to VSS to _0019_ to _0673_, net801 to wr_awaddr[60], ...
            note: traced to their pins, and not checked inside: tlsrx_lane

The shorts follow from the router's violations. DRC has no result for the
top.

The remaining checks
--------------------

The next runs on the same layout named the lane views it was built on (a
copy of the lane's views of 3b6f7b5, ``-D lane_views=...``), since the
lane had been routed again meanwhile. With the constant outputs, unread
inputs and the verdict bit listed from the interface, ``structure`` and
``crossings`` pass::

    note: constant outputs that are listed: 32
    note: unread inputs that are listed: 37
    note: listed with a reason, and not verified: static/gen_lane[*].u_lane.res_verdict[2]

``macros``, ``power`` (the top's own cells 29.2 mW at TT in the workload
run, 16.3 internal, 12.8 switching and 0.1 leakage; the lanes' power is
not in their timing views), ``sdc``, ``constrained`` and ``exceptions``
pass. ``clocks`` and ``routing`` are open::

    fail port_skew/func/SS/clk: 0.26474 ns (at most 0.047165), u_completion_queue/cpl_data[16]$_SDFFE_PN0P_/CLK at 1.341, mean 1.076; 2075 of 2474 port registers over
    fail slew/func/TT: 778.08 ps (at most 60), gen_column[2].u_drain/line_data_out[350]$_DFF_P_/CLK; 1201 of 13795 pins over
    shorts 6833 shorts: net39897 to net39939 on M2 at 6.255 162.855 um, ...
    opens 0 of 75695 signal nets open

Sign-off's checker counts 47,269 routing violations. ``goals`` cannot be
judged in a run that leaves out the bench, whose throughput it bounds, and
IR drop and ``levels`` first failed because the lane's own sign-off run
was under way and its report was not yet written.

The decks' third run drew 692 windows and ran 405 of them in 3 h 50 min
on two jobs; it was stopped then, because the rest would have taken about
three hours more, so DRC has no result for the top. The memory it needs is
in splitting the GDS; the windows themselves took about 0.4 GB each.

A run of ``ir`` and ``levels`` alone, once the lane's report existed,
reported both::

    fail drop/VSS: 21.354 % (at most 1.4), 149 mV at scan_in_stage[105]$_DFF_P_ (6.588, 138.24)
    fail tlsrx_lane: no run of its own has judged this GDS

VDD's drop is within its limit, and the VSS drop peaks at the west edge,
among the scan input stages, 26 um from the nearest VSS bump column; the
cause was not traced. The lane in this layout is the routed lane of
3b6f7b5, which the lane's later runs have replaced.
