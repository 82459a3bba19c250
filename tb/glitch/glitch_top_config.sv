// the routed top (library gates) with its four partitions as RTL
config glitch_top_config;
  design work.tb_seoul_trk;
  default liblist work;
  instance tb_seoul_trk.dut use gates.seoul_trk;
  instance tb_seoul_trk.dut.u_cam0 use work.glitch_partition;
  instance tb_seoul_trk.dut.u_cam1 use work.glitch_partition;
  instance tb_seoul_trk.dut.u_cam2 use work.glitch_partition;
  instance tb_seoul_trk.dut.u_cam3 use work.glitch_partition;
endconfig
