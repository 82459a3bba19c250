// the routed top under the replay of captured inputs, with its four partitions as RTL
config glitch_replay_config;
  design work.glitch_replay;
  default liblist work;
  instance glitch_replay.dut use gates.seoul_trk;
  instance glitch_replay.dut.u_cam0 use work.glitch_partition;
  instance glitch_replay.dut.u_cam1 use work.glitch_partition;
  instance glitch_replay.dut.u_cam2 use work.glitch_partition;
  instance glitch_replay.dut.u_cam3 use work.glitch_partition;
endconfig
