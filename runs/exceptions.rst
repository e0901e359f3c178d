Timing exceptions of the top
============================

The sign-off's exceptions check was run on the build of release 1.0 with its own output folder, and passed:

.. code-block:: text

   signoff run signoff/tse_top.toml --only exceptions -v --out /var/cache/eco-exceptions
   PASS  exceptions   3 of 3 items passed, 291 s
           pass reasons: 0 of 21 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
           pass paths: 0 of 21 exceptions match no path in any mode
           pass blanket: none
   figures: exceptions=21 excepted_endpoints=23698 max_delays_ns=12.585

Its report gives no count for a single exception. The 21 are the 15 lines of path exceptions (9 in the base constraints, which func and tiles_off both read, and 6 in shift) and the 6 lines of case analysis. The 23,698 excepted endpoints are the sum of each path exception's endpoints in each mode, so an endpoint counts once for every exception and mode that covers it, and a bound and its hold cut count twice. The 35,259 timed endpoints are the sum of each mode's own (10,916 in func, 9,161 in tiles_off and 15,182 in shift). The two figures are therefore no share of one another.

``make exception-report`` counts each exception on the final top in the layout tool (``scripts/exception_report.tcl``). It reads the mode's SDC with the path exceptions held back, finds the paths that each exception's -from, -through and -to select, at SS, and notes the clocks and kinds of each endpoint's start and end. It then sets the exceptions and lists the unconstrained endpoints and the worst slack at SS and FF. It fails on a query that matches nothing, an exception that matches no path, and an exception that covers a path between two registers of one clock. ``make exception-report-bad`` adds a false path between clk_tx registers and a pin that does not exist, and sees both fail:

.. code-block:: text

   FAIL exception_inside_clock.tcl:2: set_false_path covers 61 paths between registers of one clock
   FAIL constraints of func: get_pins u_no_such_unit/D matches nothing

Counts
------

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - release 1.0
     - ECO top
   * - set_max_delay and set_false_path -hold from clk_tx to hclk
     - func, tiles_off
     - 87
     - 87
   * - the same from hclk to clk_tx
     - func, tiles_off
     - 457
     - 457
   * - set_max_delay from hresetn to clk_tx
     - func, tiles_off
     - 1
     - 1
   * - set_max_delay and set_false_path -hold from pwr_tx_good and tx_resetn
     - func
     - 2,544
     - 3
   * - the same
     - tiles_off
     - 752
     - 3
   * - set_max_delay and set_false_path -hold to pwr_tx_req
     - func, tiles_off
     - 1
     - 1
   * - set_max_delay and set_false_path -hold from clk_tx to hclk
     - shift
     - 1,649
     - 87
   * - the same from hclk to clk_tx
     - shift
     - 3,164
     - 457
   * - set_max_delay and set_false_path -hold from pwr_tx_good and tx_resetn
     - shift
     - 2,576
     - 2,576

The crossings into hclk end at the first stages of synchronizers (23) and at the timestamps held for an event toggle (64). Those into clk_tx end at synchronizers (12), at the packet configuration taken at START (382) and at command and stream FIFO words read after the synchronized write pointer (63). The sign-off's own count differs from these in two places, by pins where the case analysis stops a path, which are no endpoints: 2 in func (the bypass gate's A2 input and the AND that takes the raw pwr_tx_good into the clamp enable under test_mode) and 71 in tiles_off (those two, 12 load_slew and 57 rebuffer outputs). Once the bound from pwr_tx_good and tx_resetn has a -to, the sign-off counts exactly the figures above, and its timed endpoints drop by those 2 and 71 pins.

No exception covers a path between two registers of one clock. Each of them runs from one clock to the other, starts at an input port or ends at pwr_tx_req, as the start and end of every covered endpoint show (release 1.0, SS):

.. code-block:: text

   func      tse_top.sdc:30             set_max_delay  max     87 endpoints, 0 from a register to a register of the same clock
         87  clk_tx register to hclk register
   func      tse_top.sdc:32             set_max_delay  max    457 endpoints, 0 from a register to a register of the same clock
          1  hclk port to clk_tx register
        456  hclk register to clk_tx register
   func      tse_top.sdc:42             set_max_delay  max   2544 endpoints, 0 from a register to a register of the same clock
       2534  unclocked port to clk_tx register
          9  unclocked port to clk_tx clock gate
          1  unclocked port to hclk register
   func      tse_top.sdc:46             set_max_delay  max      1 endpoints, 0 from a register to a register of the same clock
          1  clk_tx register to unclocked port
   shift     tse_top.shift.sdc:33       set_max_delay  max   1649 endpoints, 0 from a register to a register of the same clock
       1557  clk_tx port to hclk register
          5  clk_tx port to hclk clock gate
         87  clk_tx register to hclk register
   shift     tse_top.shift.sdc:35       set_max_delay  max   3164 endpoints, 0 from a register to a register of the same clock
       2683  hclk port to clk_tx register
         17  hclk port to clk_tx clock gate
          8  hclk port to clk_tx tse_tile
        456  hclk register to clk_tx register

The kinds are those of the worst path to each endpoint. For these exceptions that is no loss, since every path that they select starts on the -from clock or port.

Weaknesses of release 1.0
-------------------------

The bound from pwr_tx_good and tx_resetn in func and tiles_off has no -to, and its reason names synchronizers, but only three of its 2,544 endpoints in func are synchronizer stages (u_power_ctrl.u_good_sync.first and both stages of u_tx_reset_sync). The other 2,541 are reached only through the redundant third term of the OA222 that synthesis built for the test-mode bypass after u_tx_reset_sync, as a search through that gate's C1 pin shows (2,542 of the 2,544, the two others being the synchronizer's RESETN pins). With test_mode at 0 that term cannot change the output, so the paths are false. The ECO top's bound ends at the three synchronizer stages, and the other paths are left untimed in func and tiles_off. The sign-off configuration already lists them as crossings of tx_resetn held off by test_mode. Shift mode keeps its own bound on them, because there the bypass is open.

The crossing bounds in shift start at the clocks, so they also take in scan_en, which has a budget on each clock. 4,269 of their endpoints are scan enable pins (1,562 on hclk, 2,707 on clk_tx, the tiles' scan_en pins among them) that scan_en reaches through its budget on the other clock, and the reason speaks only of functional crossings. The ECO top starts these bounds at the registers of each clock and at hresetn, whose synchronizer into clk_tx they cover as before. scan_en is then timed on both budgets into the scan enables of both clocks.

The reason of the shift bound from pwr_tx_good and tx_resetn said that they pass synchronizers, which they do not in shift. It now says that test_mode bypasses the reset synchronizer and opens the clamps on the raw pwr_tx_good, and that the tester holds both steady around capture. The reason of the crossing bounds in the base constraints now names FIFO words and data held for a command as well as for a toggle. Both are changes of comments only.

The changes are in ``eco/04_constraints.patch``. The committed constraints are unchanged.

Check of the narrowed constraints
---------------------------------

The patch was applied with ``patch -p1 --fuzz=0`` to a copy of the project whose build folder is release 1.0's, and ``make exception-report`` was run there on release 1.0's final top. No query matched nothing, and every exception that the patch does not touch covers the same endpoints as before. The endpoints that any path exception covers went from 2,691 to 548 in func, from 899 to 548 in tiles_off and from 6,991 to 2,722 in shift. No endpoint was added, and every one dropped in shift is reached from scan_en.

The unconstrained endpoints stay the same in shift (the eight unread AHB inputs, ahb_hburst, ahb_hprot and ahb_htrans[0]). In func and tiles_off they go from those eight to none: the timer counted the unread inputs as endpoints only while a set_max_delay without -to was set, and shift, which keeps one, still lists them.

The sign-off's timing checks on the same copy passed, with the worst slack of every mode unchanged:

.. code-block:: text

   signoff run signoff/tse_top.toml --only sdc,constrained,exceptions,slack --out /var/cache/eco-exceptions-narrow -j 4
   PASS  slack        63 of 63 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - narrowed, on release 1.0's top
   * - excepted endpoints (sign-off)
     - 23,698
     - 8,434
   * - timed endpoints (sign-off)
     - 35,259
     - 35,186
   * - setup slack, func SS (DAC port)
     - 21.1 ps
     - 21.1 ps
   * - hold slack, FF, every mode
     - 8.5 ps
     - 8.5 ps
   * - setup slack, shift SS (scan_en to a DAC register's SE pin)
     - 4,364 ps
     - 4,364 ps

Synthesis reads the base constraints too, and its SDC reader took the narrowed file with no warning. The ECO top itself was not built, so the patch was checked on release 1.0's database only, and the sign-off of the ECO top will record the lower count of excepted endpoints. The flow's own constraint on scan_en (``tse_top.scan.sdc``) is no mode of the sign-off and is not counted here.

Release 2.0
-----------

Release 2.0 carries release 1.1's narrowed constraints unchanged. ``make exception-report`` on the final top of release 2.0 (the layout of its clean run) found every exception matching paths and none covering a path between registers of one clock, with these endpoints:

.. list-table::
   :header-rows: 1

   * - exception
     - func and tiles_off
     - shift
   * - bounds of the crossings and their hold cuts (tse_top.sdc lines 30 to 36, tse_top.shift.sdc lines 38 to 44)
     - 87, 457, 87 and 457
     - 87, 457, 87 and 457
   * - the bound from pwr_tx_good and tx_resetn to their synchronizers, and its hold cut (lines 46 and 48)
     - 3 and 3
     -
   * - the single-endpoint bounds (lines 38, 50 and 52)
     - 1, 1 and 1
     -
   * - the shift crossings' bound and hold cut (tse_top.shift.sdc lines 48 and 50)
     -
     - 2,576 and 2,576

The sign-off's exceptions check of the clean run counted 21 exceptions and 8,434 excepted endpoints over the modes (release 1.1: 8,498). The flow's scan_en constraint, which release 2.0 changed, is no mode of the sign-off and is not counted.
