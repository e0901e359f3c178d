Release 1.1 folded into the RTL
===============================

Release 1.1 was built as patches on a copy of release 1.0 and an ECO on its routed top. Commit 72c4f54 applies those patches to ``rtl/``, ``model/``, ``tb/``, ``constraints/`` and ``scripts/upf.mk`` and removes the ECO build. Every file of ``rtl/`` at 72c4f54 is byte for byte the file that release 1.1's build made by patching release 1.0 (commit e3dd8a3 with its ``eco/02_rtl.patch``), and ``model/tse_model.sv`` and the testbench equal the locked ones (the sign-off's lock check passes).

Equivalence before any power change
-----------------------------------

The top was synthesized from 72c4f54 (``make views-top`` at 8 threads, netlist sha256 cccb9241403e8d43...). The equivalence check of ``tools/check_equivalence.sh`` then compared that synthesized netlist with release 1.1's patched RTL, taken from e3dd8a3 and patched in a folder of its own, with the same settings as the project's check of the top: SS libraries with the SRAM's view, both clocks, hresetn and tx_resetn asserted together at the start, scan_en held at 0, and the tile as a black box compared at its pins.

.. list-table::
   :header-rows: 1

   * - netlist
     - reference
     - result
     - time
   * - synthesized tse_top of 72c4f54
     - RTL of release 1.1 (e3dd8a3 with eco/02_rtl.patch)
     - equivalent, certificate accepted, registers matched freely, 12 black boxes (eight tiles and four SRAMs) compared at their pins
     - about 1 minute

The bench (``make bench``, 13 runs) passed on 72c4f54 in 41.8 s, and the layout flow built both levels from it. The flow's own final report of the top gave 22.46 ps of worst setup slack, which is the flow's extraction and not the sign-off's figure.

The workload's power on this build is in ``power_analysis.rst``: 101.777 mW of standard-cell power against release 1.1's 101.785 mW, and 7.784 mW for the tile in the sign-off's power check, as in release 1.1.
