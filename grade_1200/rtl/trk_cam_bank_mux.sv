module trk_cam_bank_mux (
  input  logic                 bist_select,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic [127:0]         bist_wdata,
  input  logic [5:0]           write_bank,
  input  logic [7:0]           write_address,
  input  logic [127:0]         write_data,
  input  logic [5:0]           feature_ce,
  input  logic [5:0][7:0]      feature_addr,
  input  logic [1:0]           row_write,
  input  logic [7:0]           row_address,
  input  logic [127:0]         row_data,
  input  logic [1:0]           row_ce,
  input  logic [1:0][7:0]      row_addr,
  output logic [1:0]           row_stall,
  output logic [7:0]           ram_ce,
  output logic [7:0]           ram_we,
  output logic [7:0][7:0]      ram_addr,
  output logic [7:0][127:0]    ram_wdata
);

  // feature banks: stream writes and sampler reads never meet, because the stream is closed while
  // the sampler runs
  for (genvar bank = 0; bank < 6; bank++) begin : g_feature
    trk_sram_mux u_mux (
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .func_ce     (write_bank[bank] || feature_ce[bank]),
      .func_we     (write_bank[bank]),
      .func_addr   (write_bank[bank] ? write_address : feature_addr[bank]),
      .func_wdata  (write_data),
      .ram_ce      (ram_ce[bank]),
      .ram_we      (ram_we[bank]),
      .ram_addr    (ram_addr[bank]),
      .ram_wdata   (ram_wdata[bank])
    );
  end

  // row banks: a row write takes the bank and a read of that bank waits a cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_row
    trk_sram_mux u_mux (
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .func_ce     (row_write[bank] || row_ce[bank]),
      .func_we     (row_write[bank]),
      .func_addr   (row_write[bank] ? row_address : row_addr[bank]),
      .func_wdata  (row_data),
      .ram_ce      (ram_ce[6 + bank]),
      .ram_we      (ram_we[6 + bank]),
      .ram_addr    (ram_addr[6 + bank]),
      .ram_wdata   (ram_wdata[6 + bank])
    );
  end

  assign row_stall = row_write;

endmodule
