.. Written by scripts/check_spares.py (make spare-table) from build/flow/final.def; do not edit.

.. list-table:: Spare-cell islands of the final layout
   :header-rows: 1
   :widths: 10 10 10 10 60

   * - Island
     - Kind
     - x (um)
     - y (um)
     - Flop clocks
   * - c0k0
     - channel
     - 24.5
     - 135.3
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - c0k1
     - channel
     - 24.4
     - 163.2
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - c0k2
     - channel
     - 24.8
     - 191.1
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - c1k0
     - channel
     - 70.0
     - 135.3
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - c1k1
     - channel
     - 70.4
     - 163.0
     - core_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - c1k2
     - channel
     - 69.8
     - 191.2
     - core_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - c2k0
     - channel
     - 238.2
     - 135.4
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - c2k1
     - channel
     - 238.2
     - 163.0
     - core_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - c2k2
     - channel
     - 238.4
     - 191.0
     - core_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - c3k0
     - channel
     - 283.6
     - 135.3
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
   * - c3k1
     - channel
     - 283.8
     - 162.9
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
   * - c3k2
     - channel
     - 283.7
     - 191.0
     - core_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - g00r00
     - grid
     - 16.3
     - 16.9
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g00r01
     - grid
     - 15.8
     - 45.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g00r02
     - grid
     - 15.4
     - 74.6
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g00r03
     - grid
     - 16.0
     - 103.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g01r00
     - grid
     - 43.5
     - 16.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g01r01
     - grid
     - 43.5
     - 45.7
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g01r02
     - grid
     - 43.3
     - 74.8
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g01r03
     - grid
     - 43.2
     - 103.5
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g02r00
     - grid
     - 71.0
     - 16.8
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g02r01
     - grid
     - 70.8
     - 45.5
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g02r02
     - grid
     - 70.9
     - 74.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g02r03
     - grid
     - 71.3
     - 103.5
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g03r00
     - grid
     - 98.6
     - 16.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g03r01
     - grid
     - 98.7
     - 45.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g03r02
     - grid
     - 98.9
     - 74.8
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g03r03
     - grid
     - 98.1
     - 103.5
     - core_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - g04r00
     - grid
     - 126.5
     - 16.5
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g04r01
     - grid
     - 126.4
     - 45.5
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g04r02
     - grid
     - 126.4
     - 74.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g04r03
     - grid
     - 126.7
     - 103.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g05r00
     - grid
     - 154.1
     - 16.8
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g05r01
     - grid
     - 154.2
     - 45.9
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g05r02
     - grid
     - 153.8
     - 74.9
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g05r03
     - grid
     - 154.1
     - 103.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g06r00
     - grid
     - 181.9
     - 16.8
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g06r01
     - grid
     - 181.6
     - 45.5
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g06r02
     - grid
     - 181.7
     - 74.6
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
   * - g06r03
     - grid
     - 181.9
     - 103.6
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
   * - g07r00
     - grid
     - 209.5
     - 16.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g07r01
     - grid
     - 209.4
     - 45.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g07r02
     - grid
     - 209.7
     - 74.7
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
   * - g07r03
     - grid
     - 209.3
     - 103.5
     - core_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
   * - g08r00
     - grid
     - 237.1
     - 16.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g08r01
     - grid
     - 237.2
     - 45.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g08r02
     - grid
     - 237.2
     - 74.9
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
   * - g08r03
     - grid
     - 237.4
     - 103.8
     - core_clk, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate, core_clk via u_whiten.u_unit_gate
   * - g09r00
     - grid
     - 264.9
     - 16.7
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g09r01
     - grid
     - 264.9
     - 45.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g09r02
     - grid
     - 265.0
     - 74.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g09r03
     - grid
     - 264.9
     - 103.7
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g10r00
     - grid
     - 292.4
     - 16.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g10r01
     - grid
     - 292.3
     - 45.6
     - core_clk, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate, core_clk via u_chol.u_unit_gate
   * - g10r02
     - grid
     - 292.3
     - 74.9
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - g10r03
     - grid
     - 292.4
     - 103.6
     - core_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - n03r04
     - north
     - 98.6
     - 132.4
     - core_clk, cfg_clk, core_clk via u_cs_xform.u_unit_gate, core_clk via u_cs_xform.u_unit_gate
   * - n03r05
     - north
     - 99.7
     - 161.6
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - n03r06
     - north
     - 98.9
     - 190.7
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - n04r04
     - north
     - 126.7
     - 132.4
     - core_clk, cfg_clk, core_clk via u_rb_seq.u_unit_gate, core_clk via u_rb_seq.u_unit_gate
   * - n04r05
     - north
     - 126.4
     - 161.8
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - n04r06
     - north
     - 126.4
     - 190.7
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - n05r04
     - north
     - 154.3
     - 132.7
     - core_clk, cfg_clk, core_clk via u_cov_acc.u_unit_gate, core_clk via u_cov_acc.u_unit_gate
   * - n05r05
     - north
     - 154.0
     - 161.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - n05r06
     - north
     - 154.3
     - 190.6
     - core_clk, cfg_clk, cfg_clk via u_cfg_regs.u_unit_gate, cfg_clk via u_cfg_regs.u_unit_gate
   * - n06r04
     - north
     - 182.0
     - 132.5
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - n06r05
     - north
     - 182.1
     - 161.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - n06r06
     - north
     - 181.8
     - 190.5
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - n07r04
     - north
     - 209.6
     - 132.5
     - core_clk, cfg_clk, core_clk via u_res_port.u_unit_gate, core_clk via u_res_port.u_unit_gate
   * - n07r05
     - north
     - 209.6
     - 162.0
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
   * - n07r06
     - north
     - 209.6
     - 190.7
     - core_clk, cfg_clk, core_clk via u_grid_wr.u_unit_gate, core_clk via u_grid_wr.u_unit_gate
