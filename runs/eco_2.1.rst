Spare-cell ECO of release 2.1
=============================

Release 2.1 adds IRQ_STATUS bit 10 (KS_COMPLETE) and IRQ_ENABLE bit 10 to the routed top of its base as a metal-only change: every cell, its place and the fill stay, and only wires and vias change. The RTL, model and testbench changes are the patches eco/01_model.patch, 02_rtl.patch and 03_bench.patch, which ``make eco-source`` applies to a copy of the project in build/eco/src, and the patched RTL is synthesized there as the reference. The figures below are those of the clean run of release 2.1 (run record Clean run of release 2.1).

The change
----------

The RTL patch widens IRQ_BITS to 11 and takes the event from the keystream buffer's store of a word with sts_tlast, which is the rise of STATUS.KS_COMPLETE (interface specification, IRQ_STATUS). The buffer's clock gate opens in every cycle in which it stores, so the event and the store see the same edges. No existing register changes its name or function. It was worked through by a reviewer with no part in it before the ECO was made (design review, Release 2.1, R1 to R17).

Mapping
-------

``make eco-map`` runs eco/spare_map.py on the base top's final netlist, its spare table and its placed instances, and the patched synthesis. It gives every net of both netlists a signature from 4,096 random patterns over the registers, macro outputs and inputs (scan_en at 0), proves by SAT every point that its edits reach and feeds each counterexample back as a pattern, and cuts the changed cones where their nets equal nets of the base. It found four changed points:

.. code-block:: text

   out:ahb_hrdata[10]: driver _16001_/Y cut from net197
   out:irq: driver _18175_/Y cut from net2022
   new register u_ahb_regs.irq_enable[10]$_SDFFE_PP0P_ on hclk
   new register u_ahb_regs.irq_status[10]$_SDFF_PP0_ on hclk

The cones (19 gates of the patched synthesis) were mapped onto the spare kinds alone, in three forms, and the form with the fewest cells was kept: 34 gates and 2 flops. Each took the nearest free spare of its kind, all within the 50 um radius, so no fallback of the mapping rule was needed and the mix served. The flops are the hclk spares of groups 1 and 3, on ungated leaves of the register file's tree.

.. list-table:: spares used
   :header-rows: 1

   * - kind
     - used
     - of
   * - INVx1
     - 8
     - 32
   * - NAND2x1
     - 5
     - 32
   * - NOR2x1
     - 9
     - 32
   * - AOI21x1
     - 4
     - 16
   * - OAI21x1
     - 5
     - 16
   * - OAI22x1
     - 2
     - 16
   * - AO22x1
     - 1
     - 16
   * - SDFHx1
     - 2
     - 22
   * - BUFx2, AOI22x1, XOR2x1, XNOR2x1, ICGx1
     - 0
     -
   * - all
     - 36
     - 250

The mapping table (build/eco/map/mapping.tsv) gives each gate's function, spare, place and distance, and edits.tsv the 193 pin edits: 79 inputs freed from their tie nets or old drivers cut, and 114 connections, 35 of them to new nets. eco/spare_check.py applies the edits to the base netlist and proves the result equal to the patched synthesis by simulation, by a miter with the registers paired by name, and by the equivalence checker:

.. code-block:: text

   edits: 193 applied, 79 pins freed, 35 new nets, 2 spare flops named after their registers
   simulation: every compare point equals the patched netlist in 4096 patterns
   miter: equivalent, 6691 outputs, register inputs and macro inputs, 4261 registers paired by name
   checker: Verdict: EQUIVALENT (exit 0)
   PASS

With one connection of the table spoiled (``make eco-map-bad``, run on the build of the clean run of release 2.1 after that run, 20 minutes, and not part of ``make signoff``) it fails as it must:

.. code-block:: text

   simulation: every compare point equals the patched netlist in 4096 patterns
   FAIL miter (status 1): differ at reg:u_ahb_regs.irq_status[10]$_SDFF_PP0_, 4261 registers paired by name
   FAIL checker (exit 2): Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget
   FAIL

The random patterns alone did not show this spoil, so the self-check rests on the miter and the checker, and an undecided checker fails it.

Layout
------

eco/spare_eco.tcl reads the base top's final database, applies the edits, checks that no cell was added, moved, resized or removed, destroys the wires of the 81 nets whose pins changed (35 new, the tie nets of the used groups, and the nets joined or left), routes them again with the global router's incremental mode and the detailed router, and writes the variant ks_irq, whose final report and GDS the flow then makes. It took 20 s.

The first attempt limited the router to M2 to M5. The global router then rerouted nets that it had not been asked to, and the detailed router left 306 violations, mostly shorts on M2 over the SRAMs and on M5 over the tiles. With the top's own layers (M2 to M7) it routed clean. The touched nets are rerouted whole, and some of them had M6 or M7 wires in the base, so the ECO changes M1 to M7 and V1 to V6 (the new vias' M1 enclosures on the cells' pins included), 13 masks, and leaves V7, M8, V8 and M9 and every base layer alone. Fewer masks would need the router to keep the untouched parts of each net or to hold each rerouted net to a layer range of its own, which its incremental mode as used here did not.

The sign-off of tse_top_eco holds it against the base's final DEF:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   base_layers 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
   outline 0 changes, layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 86 (at most 100)

86 nets have other wires than in the base: the 81 that the ECO routed again and five neighbours whose wires the detailed router moved to clear its own markers.

Timing
------

``make eco-paths`` times the outputs that the ECO changes on the base and on the ECO top, and every path through the edits on the ECO top, in each mode at SS and FF with the final parasitics:

.. list-table:: ps, func and tiles_off alike
   :header-rows: 1

   * - path
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - to irq and ahb_hrdata[10], base
     - 600.4
     - 119.3
     - 863.2
     - 58.6
   * - to irq and ahb_hrdata[10], ECO
     - 549.1
     - 120.0
     - 837.2
     - 59.2
   * - through the edits, ECO
     - 549.1
     - 37.9
     - 837.2
     - 13.3

The sign-off's worst paths of the base top and the ECO top, in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup inside, base / ECO
     - setup at the outputs (DAC ports at SS), base / ECO
     - hold inside, base / ECO
     - hold at the outputs, base / ECO
   * - func SS
     - 65.6 / 64.6
     - 33.2 / 33.2 (dac3_data[196])
     - 20.0 / 20.0
     - 45.3 / 45.3
   * - func FF
     - 318.6 / 318.6
     - 129.5 / 129.5
     - 3.1 / 3.1
     - 24.2 / 24.2
   * - tiles_off SS
     - 65.6 / 64.6
     - 33.2 / 33.2 (dac3_data[196])
     - 20.0 / 20.0
     - 45.3 / 45.3
   * - tiles_off FF
     - 320.2 / 320.2
     - 129.5 / 129.5
     - 3.1 / 3.1
     - 24.2 / 24.2
   * - shift SS
     - 4,534.8 / 4,534.7
     - 6,320.7 / 6,320.7
     - 20.0 / 20.0
     - 45.3 / 45.3
   * - shift FF
     - 5,515.5 / 5,515.5
     - 6,482.6 / 6,482.6
     - 3.1 / 3.1
     - 24.2 / 24.2

Only the setup inside the top at SS moved, by 1.0 ps on the path from u_sequencer.count[1] to the STS assembler's key bit. Its cause was not traced. The DAC port path is that of the base. The routed wire grew from 167,700 um to 168,395 um (+694 um, 0.4%), and the ECO top's sign-off power is 61.553 mW, as the base's.

The worst path through the edits in setup ends at ahb_hrdata[10], and in hold it runs from sts_tlast into the status flop. In shift the same paths have 7.8 ns of setup slack and the same hold. The ECO took 51.3 ps from the read data's setup slack and left the hold of the new flops 13.3 ps above zero at FF, above the flow's 6 ps margin, with no delay spare.
