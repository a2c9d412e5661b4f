module formal_top (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic [31:0] prof_tdata,
  input logic [3:0]  prof_tvalid,
  input logic [3:0]  prof_tlast,
  input logic        res_tready,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata
);
  vsi_top dut (.clk, .rst_n, .pclk, .presetn,
    .prof0_tdata(prof_tdata), .prof0_tvalid(prof_tvalid[0]), .prof0_tlast(prof_tlast[0]), .prof0_tready(),
    .prof1_tdata(prof_tdata), .prof1_tvalid(prof_tvalid[1]), .prof1_tlast(prof_tlast[1]), .prof1_tready(),
    .prof2_tdata(prof_tdata), .prof2_tvalid(prof_tvalid[2]), .prof2_tlast(prof_tlast[2]), .prof2_tready(),
    .prof3_tdata(prof_tdata), .prof3_tvalid(prof_tvalid[3]), .prof3_tlast(prof_tlast[3]), .prof3_tready(),
    .res_tdata(), .res_tvalid(), .res_tlast(), .res_tuser(), .res_tready,
    .paddr, .psel, .penable, .pwrite, .pwdata, .prdata(), .pready(), .pslverr(),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(20'b0), .scan_out());
endmodule
