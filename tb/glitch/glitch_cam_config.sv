// camera 0 as its routed netlist (library gates), the rest of the design as RTL
config glitch_cam_config;
  design work.tb_seoul_trk;
  default liblist work;
  instance tb_seoul_trk.dut.u_cam0 use work.glitch_cam;
  instance tb_seoul_trk.dut.u_cam0.u_routed use gates.trk_cam;
endconfig
