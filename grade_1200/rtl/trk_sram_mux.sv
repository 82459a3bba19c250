module trk_sram_mux #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128
) (
  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic [DATA_WIDTH-1:0] bist_wdata,
  input  logic                  func_ce,
  input  logic                  func_we,
  input  logic [ADDR_WIDTH-1:0] func_addr,
  input  logic [DATA_WIDTH-1:0] func_wdata,
  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [ADDR_WIDTH-1:0] ram_addr,
  output logic [DATA_WIDTH-1:0] ram_wdata
);

  assign ram_ce = bist_select ? bist_ce : func_ce;
  assign ram_we = bist_select ? bist_we : func_we;
  assign ram_addr = bist_select ? bist_addr : func_addr;
  assign ram_wdata = bist_select ? bist_wdata : func_wdata;

endmodule
