module mfm
  import mfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   fclk,
  input  logic                   rst_n,
  input  logic                   frst_n,

  // parse lanes
  input  logic                   lane0_valid,
  input  logic [LANE_W-1:0]      lane0_data,
  output logic                   lane0_ready,
  input  logic                   lane1_valid,
  input  logic [LANE_W-1:0]      lane1_data,
  output logic                   lane1_ready,
  input  logic                   lane2_valid,
  input  logic [LANE_W-1:0]      lane2_data,
  output logic                   lane2_ready,
  input  logic                   lane3_valid,
  input  logic [LANE_W-1:0]      lane3_data,
  output logic                   lane3_ready,

  // message descriptors
  input  logic                   desc_valid,
  input  logic [DESC_W-1:0]      desc_data,
  output logic                   desc_ready,

  // AXI4-Stream to the host writer
  output logic                   m_axis_tvalid,
  output logic [255:0]           m_axis_tdata,
  output logic [31:0]            m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [30:0]            m_axis_tuser,
  input  logic                   m_axis_tready,

  // AHB-Lite register slave on fclk
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
