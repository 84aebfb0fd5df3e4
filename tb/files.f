sim/models/ICGx1_ASAP7_75t_L.sv
sim/models/AND2x2_ASAP7_75t_L.sv
sim/models/TIEHIx1_ASAP7_75t_L.sv
sim/models/TIELOx1_ASAP7_75t_L.sv
sim/models/fakeram_256x128.sv
sim/models/fakeram7_256x256.sv
rtl/sga_pkg.sv
rtl/sga_icg.sv
rtl/sga_test_and.sv
rtl/sga_revision.sv
rtl/sga_sync.sv
rtl/sga_reset_sync.sv
rtl/sga_ram_state.sv
rtl/sga_ram_weight.sv
rtl/sga_cfg_send.sv
rtl/sga_cfg_receive.sv
rtl/sga_status_send.sv
rtl/sga_status_receive.sv
rtl/sga_regs.sv
rtl/sga_csa_tree.sv
rtl/sga_lane.sv
rtl/sga_dir_core.sv
rtl/sga_dir_left.sv
rtl/sga_dir_upper.sv
rtl/sga_state.sv
rtl/sga_merge.sv
rtl/sga_wrow.sv
rtl/sga_seq.sv
rtl/orpharion_sga.sv
tb/sga_ref_pkg.sv
tb/sga_frame_pkg.sv
tb/sga_scoreboard_pkg.sv
tb/sga_ahb_pkg.sv
tb/sga_tb.sv
