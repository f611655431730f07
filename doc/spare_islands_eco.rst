.. Written by scripts/check_spares.py (make metal-eco-spare-table) from build/metal_eco/flow/final.def; do not edit.

.. list-table:: Spare-cell islands of the final layout
   :header-rows: 1
   :widths: 8 8 8 8 44 24

   * - Island
     - Kind
     - x (um)
     - y (um)
     - Flop clocks
     - Used by the change
   * - c0k0
     - channel
     - 24.8
     - 135.2
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - c0k1
     - channel
     - 24.8
     - 163.0
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - c0k2
     - channel
     - 24.3
     - 191.2
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - c1k0
     - channel
     - 69.8
     - 135.4
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - c1k1
     - channel
     - 70.0
     - 163.1
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - c1k2
     - channel
     - 70.2
     - 191.1
     - core_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
     - none
   * - c2k0
     - channel
     - 238.4
     - 135.1
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - c2k1
     - channel
     - 238.1
     - 163.1
     - core_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - c2k2
     - channel
     - 238.3
     - 191.2
     - core_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - c3k0
     - channel
     - 283.7
     - 135.4
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
     - none
   * - c3k1
     - channel
     - 283.9
     - 163.2
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
     - none
   * - c3k2
     - channel
     - 284.1
     - 191.1
     - core_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - g00r00
     - grid
     - 15.9
     - 16.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g00r01
     - grid
     - 15.5
     - 45.6
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g00r02
     - grid
     - 15.9
     - 74.8
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g00r03
     - grid
     - 15.4
     - 103.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g01r00
     - grid
     - 43.7
     - 16.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g01r01
     - grid
     - 43.0
     - 45.6
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g01r02
     - grid
     - 43.5
     - 74.8
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g01r03
     - grid
     - 43.4
     - 103.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g02r00
     - grid
     - 71.1
     - 16.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g02r01
     - grid
     - 71.2
     - 45.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g02r02
     - grid
     - 71.4
     - 74.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g02r03
     - grid
     - 71.1
     - 103.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g03r00
     - grid
     - 99.0
     - 16.8
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g03r01
     - grid
     - 98.5
     - 45.5
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g03r02
     - grid
     - 99.2
     - 74.9
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g03r03
     - grid
     - 98.7
     - 103.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - g04r00
     - grid
     - 126.6
     - 16.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g04r01
     - grid
     - 126.4
     - 45.5
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g04r02
     - grid
     - 126.3
     - 74.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g04r03
     - grid
     - 126.3
     - 103.4
     - core_clk, core_clk via u_glrt.u_unit_gate, core_clk via u_glrt.u_unit_gate, core_clk via u_glrt.u_unit_gate
     - none
   * - g05r00
     - grid
     - 154.1
     - 16.8
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g05r01
     - grid
     - 154.3
     - 45.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g05r02
     - grid
     - 154.1
     - 74.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g05r03
     - grid
     - 154.2
     - 103.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g06r00
     - grid
     - 181.7
     - 16.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g06r01
     - grid
     - 181.8
     - 45.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g06r02
     - grid
     - 181.7
     - 74.6
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
     - none
   * - g06r03
     - grid
     - 181.7
     - 103.5
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
     - none
   * - g07r00
     - grid
     - 209.5
     - 16.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g07r01
     - grid
     - 209.5
     - 45.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g07r02
     - grid
     - 209.4
     - 74.9
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
     - none
   * - g07r03
     - grid
     - 209.3
     - 103.6
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
     - none
   * - g08r00
     - grid
     - 237.7
     - 16.9
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g08r01
     - grid
     - 237.3
     - 45.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g08r02
     - grid
     - 237.2
     - 74.8
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
     - none
   * - g08r03
     - grid
     - 236.5
     - 103.8
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g09r00
     - grid
     - 265.3
     - 16.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g09r01
     - grid
     - 264.9
     - 45.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g09r02
     - grid
     - 265.0
     - 74.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g09r03
     - grid
     - 265.1
     - 103.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g10r00
     - grid
     - 292.6
     - 16.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g10r01
     - grid
     - 292.1
     - 45.5
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
     - none
   * - g10r02
     - grid
     - 292.3
     - 74.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - g10r03
     - grid
     - 292.4
     - 103.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - n03r04
     - north
     - 98.8
     - 132.4
     - core_clk, cfg_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
     - none
   * - n03r05
     - north
     - 99.5
     - 161.7
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
     - none
   * - n03r06
     - north
     - 98.9
     - 190.6
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
     - none
   * - n04r04
     - north
     - 126.6
     - 132.6
     - core_clk, cfg_clk, core_clk via u_rb_seq.u_unit_gate, core_clk via u_rb_seq.u_unit_gate
     - none
   * - n04r05
     - north
     - 126.3
     - 161.8
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
     - none
   * - n04r06
     - north
     - 126.5
     - 190.5
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
     - aoi_0, flop_1, inverter_0, inverter_1, nand2_0, nand2_1, nor2_0, nor2_1, oai_0, tie_high_0
   * - n05r04
     - north
     - 154.5
     - 132.6
     - core_clk, cfg_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
     - none
   * - n05r05
     - north
     - 154.1
     - 161.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - n05r06
     - north
     - 154.8
     - 190.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - inverter_0, nand2_0, nand2_1, nor2_0, nor2_1, oai_0
   * - n06r04
     - north
     - 181.8
     - 132.6
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - n06r05
     - north
     - 181.8
     - 161.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - n06r06
     - north
     - 181.8
     - 190.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - n07r04
     - north
     - 209.3
     - 132.4
     - core_clk, cfg_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
     - none
   * - n07r05
     - north
     - 209.8
     - 161.5
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
   * - n07r06
     - north
     - 209.8
     - 190.5
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
     - none
