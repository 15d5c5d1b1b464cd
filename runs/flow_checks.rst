Flow checks on faulty inputs
============================

The flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro and an unconnected supply, and ``scripts/check_floorplan.py`` fails a placed database
that breaks the floorplan or scan plan. Each check was seen to fail once. The planted faults
were made in scratch copies under ``build/flow/faults``, on the real control and lane slice
databases, and never in the committed files.

.. list-table:: Faults and what stopped them
   :header-rows: 1

   * - Fault
     - Database
     - Check
     - Result
   * - ``rot_ctl_*`` left out of the output delays
     - control, ``3_pdn.odb``
     - ``check_constraints``
     - stopped, exit 1
   * - a false path from the port ``cfg_request``, which does not exist
     - control, ``3_pdn.odb``
     - ``read_constraints``
     - stopped, exit 1
   * - one instruction memory moved off the site grid and onto the other
     - control, ``3_pdn.odb``
     - ``check_macros``
     - stopped, exit 1
   * - spare gates made ``dont_touch`` before their supplies were connected
     - lane slice, real run
     - ``check_supplies``
     - stopped, exit 1
   * - west scratchpad SRAM turned R0, pin ``mv_valid[0]`` moved out of its window
     - lane slice, ``4_3_place.odb``
     - ``check_floorplan.py``
     - failed, exit 1
   * - control floorplanned against an older, wider lane slice outline
     - control, real run
     - ``check_floorplan.py``
     - failed, exit 1
   * - keep-outs judged 1 um wider than the rows were cut
     - lane slice, ``4_2_stitch.odb``
     - ``check_keepouts`` of ``check_floorplan.py``
     - failed, exit 1
   * - west instruction memory turned R0, facing the die edge (upright memories)
     - control, ``4_3_place.odb``
     - ``check_floorplan.py``
     - failed, exit 1

The tools' own lines::

   Warning: There are 7 unconstrained endpoints.
     rot_ctl_amount[0]
     ...
   Error: check_sdc.tcl, 6 check_constraints: the constraints leave gaps

   [WARNING STA-0366] port 'cfg_request' not found.
   Error: check_sdc.tcl, 5 read_constraints: 1 names in build/flow/faults/unmatched.sdc match nothing

   check_macros: u_fetch.u_imem_high.u_macro is off the site grid
   check_macros: u_fetch.u_imem_low.u_macro overlaps u_fetch.u_imem_high.u_macro
   Error: check_macro.tcl, 12 check_macros: 2 illegal macro placements

   check_supplies: spare_lane0_10/VDD is not connected
   check_supplies: spare_lane0_10/VSS is not connected
   ...
   Error: legalize.tcl, 21 check_supplies: 208 supply faults

   check_floorplan: FAIL: u_bank_a.u_low.u_ram: R0 with pins on its W side, planned MY facing the lanes
   check_floorplan: FAIL: 414 control pins on the N edge between 65.0 and 125.0 um, 1 outside, e.g. mv_valid[0]
   check_floorplan: 2 checks failed

   check_floorplan: FAIL: u_bank_a.u_high.u_ram: no row or cell within 3.0 um of its pins (W side), 156 found, e.g. ROW_114_2

   check_floorplan: FAIL: 414 slice 0 pins on the S edge between 10.6 and 70.6 um, 71 outside, e.g. mv_s0_imm[0]
   check_floorplan: FAIL: 414 slice 3 pins on the S edge between 356.5 and 416.5 um, 71 outside, e.g. mv_s3_imm[0]

   check_floorplan: FAIL: u_fetch.u_imem_low.u_macro: R0 with pins on its W side, 17.80 um from its end, planned MY facing the rows
   check_floorplan: FAIL: no AXI pin over the SRAMs (17.8 to 34.5, 442.7 to 459.4 um), 23 are, e.g. axi_rdata[0]

Cause and fix
-------------

The supply fault was a real one. ``global_connect`` passes over instances that are
``dont_touch``, so the spare gates kept unconnected supply pins. ``add_spares`` now connects
them before it marks them. The stale control outline was real too: the lane slice had shrunk
to six lanes after the control floorplan was made. A changed slice outline now reruns the
control floorplan through its stage key.

``place_macro`` already refuses a macro outside the core or on another macro (MPL-0034,
MPL-0041), so ``check_macros`` mostly guards what is placed through odb: the site grid and
the orientation.
