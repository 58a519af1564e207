Flow checks on bad inputs
=========================

The placement stage must stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. We ran
``flow/tile/place.tcl`` (mode func) on four broken copies in a scratch folder,
each made from ``build/scd_tile/4_scan.odb`` and the committed SDC, and every
run exited with status 1:

.. list-table::
   :header-rows: 1

   * - broken input
     - the tool's lines
   * - output delays removed from ``res_data``
     - ``There are 64 unconstrained endpoints.``
       ``check_setup finds problems in mode func``
   * - ``seam_*_present`` misspelled in the SDC
     - ``[WARNING STA-0366] port 'seam_*_presence' not found.``
       ``constraints/scd_tile_func.sdc names objects that do not exist``
   * - bucket queue 0 moved onto bucket queue 1 and 10.8 um north
     - ``macro u_bsch.g_queue\[0\].u_queue/u_ram lies outside the core``
   * - VDD of one scan flop disconnected
     - ``unconnected supply: g_lane\[0\].u_lane/mark_row\[0\]$_DFFE_PP_/VDD``
       ``1 supply pins are not connected``

The floorplan and grid stages hold the same macro and supply rules as soon as
they place macros and build the grid, and ``pdn.tcl`` runs
``check_power_grid`` on both nets.

The first shift run of the check stopped on 431 unconstrained endpoints, the
scan inputs of flops behind clock gates. OpenSTA passes no edge through an ICG
whose SE is held at 1, so the shift session of ``place.tcl`` leaves
``scan_en`` free as a slow input of ``clk``. After that both modes are clean.
The SDC keeps the case analysis, so sign-off still times shift with
``scan_en`` at 1.

The floorplan check ``flow/tile/check_floorplan.py --selftest`` moves
``seam_e_tx_data[0]`` of a copy of the placed database to the south edge and
reports it twice (off its long edge, and not level with ``seam_w_rx_data[0]``),
so the self-test passes. On the real database it reports no miss.

Input pin buffers
-----------------

The tree stage (``flow/tile/cts.tcl``) gives each input but the clocks a
buffer at its pin and then stops with an error if the query
``unbuffered_inputs`` (``flow/tile/targets.tcl``) still names an input whose
pin net reaches anything but a single buffer. Run on tile 8's final database,
which has no input buffers, the query named 74 inputs (``disp_data[10]``,
``disp_data[12]`` and on); sign-off 7 had counted 46, since the query also
counts a hold cell at a pin as no buffer. The repair and global-route stages
print the same query's count after their hold repair.
