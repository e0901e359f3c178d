Top power grid
==============

The first routed top's own report of static drop, fed over all of its M9 straps, gave 25.3 mV (4.0%) on VDD_AO. The DEF showed why: the M8 straps that ``flow/tse_top/pdn.tcl`` meant for VDD_TX and VSS over the tiles ran on into the north strip, and VDD_AO had only two M8 straps, the one along the band and one at the foot of the north strip. pdngen counts ``-number_of_straps`` in sets of the nets given, and the script had asked for twice the sets, so the tiles' pairs filled the strip and pdngen dropped the strip's own pairs where they overlapped.

.. code-block:: text

   VDD_AO M8 y: 4.06, 85.236
   VDD_TX M8 y: 9.56, 20.76, ... 76.76, 87.96, 99.16, 110.36, 121.56

The counts are now sets of pairs, so the tiles carry VDD_TX and VSS pairs up to 76.8 um and the north strip carries VDD_AO and VSS pairs from 91.6 um.

The sign-off's drop check, fed at the bumps and with each tile's power from its own run, then found the east end short:

.. code-block:: text

   fail drop/VDD_TX: 2.0137 % (at most 1.8), 14.1 mV at u_tile7 (654.912, 48.174)
   fail drop/VSS: 1.8534 % (at most 1.8), 13 mV at g_chain[7].u_clamp.dac_data[220]$_SDFF_PP0_ (691.011, 5.4)

The solver takes each tile's 7.8 mW at one point, which for u_tile7 lies at the die's east edge, 26 um beyond the last column of bumps. The M8 and M9 straps are now 2 um wide, the most that the technology takes (pdngen refused 3 um with PDN-0107), and the M8 pairs over the tiles and the north strip stand 8 um apart in place of 11.2 um, since no signal uses M8.

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - M8 in pairs
     - 2 um straps, pairs 8 um apart
   * - VDD_AO straps on M8
     - 2
     - 5
     - 6
   * - VDD_AO drop, the flow's report, all M9 straps fed
     - 25.3 mV
     - 6.8 mV
     - 6.0 mV
   * - worst drop, sign-off, fed at the bumps
     - not run
     - 2.01% on VDD_TX
     - 1.47% on VSS

The sign-off's drop check is fed at the bumps: 50 um pitch, VDD_TX and VSS in the rows at y 20 and 70 um over the tiles, VDD_AO and VSS in the row at y 120 um over the north strip, each bump at three points 6 um apart on the M9 strap of its net under its pad (``[power]`` in ``signoff/tse_top.toml``).
