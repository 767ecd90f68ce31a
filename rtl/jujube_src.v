module jujube_src (
  // clocks, resets, test
  input  wire         clk,
  input  wire         ring_clk,
  input  wire         scan_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  // install
  input  wire         ins_valid,
  output wire         ins_ready,
  input  wire [45:0]  ins_base,
  input  wire [7:0]   ins_stride,
  input  wire [15:0]  ins_length,

  // demand lookup and answer
  input  wire         dmd_valid,
  output wire         dmd_ready,
  input  wire [45:0]  dmd_addr,
  input  wire [11:0]  dmd_id,
  output wire         dmd_rsp_valid,
  output wire [11:0]  dmd_rsp_id,
  output wire         dmd_rsp_hit,

  // mesh ports
  output wire         mesh0_valid,
  output wire [45:0]  mesh0_addr,
  output wire [511:0] mesh0_data,
  output wire         mesh0_poison,
  output wire         mesh0_dmd,
  input  wire         mesh0_credit,
  output wire         mesh1_valid,
  output wire [45:0]  mesh1_addr,
  output wire [511:0] mesh1_data,
  output wire         mesh1_poison,
  output wire         mesh1_dmd,
  input  wire         mesh1_credit,
  output wire         mesh2_valid,
  output wire [45:0]  mesh2_addr,
  output wire [511:0] mesh2_data,
  output wire         mesh2_poison,
  output wire         mesh2_dmd,
  input  wire         mesh2_credit,
  output wire         mesh3_valid,
  output wire [45:0]  mesh3_addr,
  output wire [511:0] mesh3_data,
  output wire         mesh3_poison,
  output wire         mesh3_dmd,
  input  wire         mesh3_credit,

  // requests to the channel scheduler
  output wire         req0_valid,
  output wire [45:0]  req0_addr,
  output wire [15:0]  req0_tag,
  input  wire         req0_credit,
  output wire         req1_valid,
  output wire [45:0]  req1_addr,
  output wire [15:0]  req1_tag,
  input  wire         req1_credit,
  output wire         req2_valid,
  output wire [45:0]  req2_addr,
  output wire [15:0]  req2_tag,
  input  wire         req2_credit,
  output wire         req3_valid,
  output wire [45:0]  req3_addr,
  output wire [15:0]  req3_tag,
  input  wire         req3_credit,

  // returns from the channel scheduler
  input  wire         ret0_valid,
  input  wire [15:0]  ret0_tag,
  input  wire         ret0_poison,
  input  wire [511:0] ret0_data,
  input  wire         ret1_valid,
  input  wire [15:0]  ret1_tag,
  input  wire         ret1_poison,
  input  wire [511:0] ret1_data,
  input  wire         ret2_valid,
  input  wire [15:0]  ret2_tag,
  input  wire         ret2_poison,
  input  wire [511:0] ret2_data,
  input  wire         ret3_valid,
  input  wire [15:0]  ret3_tag,
  input  wire         ret3_poison,
  input  wire [511:0] ret3_data,

  // register ring
  input  wire [15:0]  ring_in,
  output wire [15:0]  ring_out
);

  // clock entry
  wire clk_core;
  wire ring_clk_core;

  cell_clock_mux u_clk_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  cell_clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (ring_clk_core)
  );

  // reset synchronizers
  // The slices take the spine's synchronized resets and synchronize them again,
  // so every slice leaves reset after the spine.
  wire rst;
  wire ring_rst;
  wire slice_rst_n = ~rst;
  wire slice_ring_rst_n = ~ring_rst;

  cell_reset_sync u_rst_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst)
  );

  cell_reset_sync u_ring_rst_sync (
    .clk       (ring_clk_core),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (ring_rst)
  );

  // slice-side buses
  wire [3:0]    slice_ready;
  wire [31:0]   slice_scan_out;
  wire [63:0]   slice_ring_out;

  wire [3:0]    install_valid;
  wire [45:0]   install_base;
  wire [7:0]    install_stride;
  wire [15:0]   install_length;
  wire [3:0]    install_credit;

  wire          lookup_valid;
  wire [45:0]   lookup_addr;
  wire [3:0]    answer_valid;
  wire [3:0]    answer_hit;

  wire [3:0]    request_valid;
  wire [7:0]    request_chan;
  wire [183:0]  request_addr;
  wire [55:0]   request_tag;
  wire [15:0]   request_credit;

  wire [3:0]    return_valid;
  wire [55:0]   return_tag;
  wire [3:0]    return_poison;
  wire [2047:0] return_data;

  wire [3:0]    release_valid;
  wire [183:0]  release_addr;
  wire [2047:0] release_data;
  wire [3:0]    release_poison;
  wire [3:0]    release_dmd;
  wire [3:0]    release_credit;

  wire [15:0]   ring_to_slices;
  wire          ins_enable;
  wire          all_ready;
  wire [1:0]    collisions;
  wire          installed;
  wire          rejected;

  // return crossbar
  ret_xbar u_ret_xbar (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .ret_valid    ({ret3_valid, ret2_valid, ret1_valid, ret0_valid}),
    .ret_tag      ({ret3_tag, ret2_tag, ret1_tag, ret0_tag}),
    .ret_poison   ({ret3_poison, ret2_poison, ret1_poison, ret0_poison}),
    .ret_data     ({ret3_data, ret2_data, ret1_data, ret0_data}),
    .slice_valid  (return_valid),
    .slice_tag    (return_tag),
    .slice_poison (return_poison),
    .slice_data   (return_data),
    .dropped      (collisions)
  );

  // request arbiter
  req_arb u_req_arb (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .slice_valid  (request_valid),
    .slice_chan   (request_chan),
    .slice_addr   (request_addr),
    .slice_tag    (request_tag),
    .slice_credit (request_credit),
    .req_valid    ({req3_valid, req2_valid, req1_valid, req0_valid}),
    .req_addr     ({req3_addr, req2_addr, req1_addr, req0_addr}),
    .req_tag      ({req3_tag, req2_tag, req1_tag, req0_tag}),
    .req_credit   ({req3_credit, req2_credit, req1_credit, req0_credit})
  );

  // mesh ports
  mesh_port u_mesh_port0 (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .rel_valid   (release_valid[0]),
    .rel_addr    (release_addr[45:0]),
    .rel_data    (release_data[511:0]),
    .rel_poison  (release_poison[0]),
    .rel_dmd     (release_dmd[0]),
    .rel_credit  (release_credit[0]),
    .mesh_valid  (mesh0_valid),
    .mesh_addr   (mesh0_addr),
    .mesh_data   (mesh0_data),
    .mesh_poison (mesh0_poison),
    .mesh_dmd    (mesh0_dmd),
    .mesh_credit (mesh0_credit)
  );

  mesh_port u_mesh_port1 (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .rel_valid   (release_valid[1]),
    .rel_addr    (release_addr[91:46]),
    .rel_data    (release_data[1023:512]),
    .rel_poison  (release_poison[1]),
    .rel_dmd     (release_dmd[1]),
    .rel_credit  (release_credit[1]),
    .mesh_valid  (mesh1_valid),
    .mesh_addr   (mesh1_addr),
    .mesh_data   (mesh1_data),
    .mesh_poison (mesh1_poison),
    .mesh_dmd    (mesh1_dmd),
    .mesh_credit (mesh1_credit)
  );

  mesh_port u_mesh_port2 (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .rel_valid   (release_valid[2]),
    .rel_addr    (release_addr[137:92]),
    .rel_data    (release_data[1535:1024]),
    .rel_poison  (release_poison[2]),
    .rel_dmd     (release_dmd[2]),
    .rel_credit  (release_credit[2]),
    .mesh_valid  (mesh2_valid),
    .mesh_addr   (mesh2_addr),
    .mesh_data   (mesh2_data),
    .mesh_poison (mesh2_poison),
    .mesh_dmd    (mesh2_dmd),
    .mesh_credit (mesh2_credit)
  );

  mesh_port u_mesh_port3 (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .rel_valid   (release_valid[3]),
    .rel_addr    (release_addr[183:138]),
    .rel_data    (release_data[2047:1536]),
    .rel_poison  (release_poison[3]),
    .rel_dmd     (release_dmd[3]),
    .rel_credit  (release_credit[3]),
    .mesh_valid  (mesh3_valid),
    .mesh_addr   (mesh3_addr),
    .mesh_data   (mesh3_data),
    .mesh_poison (mesh3_poison),
    .mesh_dmd    (mesh3_dmd),
    .mesh_credit (mesh3_credit)
  );

  // demand lookups
  dmd_spine u_dmd_spine (
    .clk           (clk_core),
    .rst           (rst),
    .dmd_valid     (dmd_valid),
    .dmd_ready     (dmd_ready),
    .dmd_addr      (dmd_addr),
    .dmd_id        (dmd_id),
    .dmd_rsp_valid (dmd_rsp_valid),
    .dmd_rsp_id    (dmd_rsp_id),
    .dmd_rsp_hit   (dmd_rsp_hit),
    .slice_ready   (slice_ready),
    .all_ready     (all_ready),
    .lookup_valid  (lookup_valid),
    .lookup_addr   (lookup_addr),
    .answer_valid  (answer_valid),
    .answer_hit    (answer_hit)
  );

  // installs
  ins_spine u_ins_spine (
    .clk          (clk_core),
    .rst          (rst),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_base     (ins_base),
    .ins_stride   (ins_stride),
    .ins_length   (ins_length),
    .ins_enable   (ins_enable),
    .all_ready    (all_ready),
    .slice_valid  (install_valid),
    .slice_base   (install_base),
    .slice_stride (install_stride),
    .slice_length (install_length),
    .slice_credit (install_credit),
    .installed    (installed),
    .rejected     (rejected)
  );

  // ring head, ring order head, 0, 2, 3, 1
  ring_head u_ring_head (
    .clk              (clk_core),
    .rst              (rst),
    .ring_clk         (ring_clk_core),
    .ring_rst         (ring_rst),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_to_slices   (ring_to_slices),
    .ring_from_slices (slice_ring_out[31:16]),
    .collisions       (collisions),
    .installed        (installed),
    .rejected         (rejected),
    .all_ready        (all_ready),
    .ins_enable       (ins_enable)
  );

  // slice 0, north-west
  src_slice u_slice0 (
    .clk           (clk_core),
    .ring_clk      (ring_clk_core),
    .rst_n         (slice_rst_n),
    .ring_rst_n    (slice_ring_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (slice_scan_out[7:0]),
    .slice_ready   (slice_ready[0]),
    .ins_valid     (install_valid[0]),
    .ins_base      (install_base),
    .ins_stride    (install_stride),
    .ins_length    (install_length),
    .ins_credit    (install_credit[0]),
    .dmd_valid     (lookup_valid),
    .dmd_addr      (lookup_addr),
    .dmd_rsp_valid (answer_valid[0]),
    .dmd_rsp_hit   (answer_hit[0]),
    .req_valid     (request_valid[0]),
    .req_chan      (request_chan[1:0]),
    .req_addr      (request_addr[45:0]),
    .req_tag       (request_tag[13:0]),
    .req_credit    (request_credit[3:0]),
    .ret_valid     (return_valid[0]),
    .ret_tag       (return_tag[13:0]),
    .ret_poison    (return_poison[0]),
    .ret_data      (return_data[511:0]),
    .rel_valid     (release_valid[0]),
    .rel_addr      (release_addr[45:0]),
    .rel_data      (release_data[511:0]),
    .rel_poison    (release_poison[0]),
    .rel_dmd       (release_dmd[0]),
    .rel_credit    (release_credit[0]),
    .ring_in       (ring_to_slices),
    .ring_out      (slice_ring_out[15:0])
  );

  // slice 1, north-east
  src_slice u_slice1 (
    .clk           (clk_core),
    .ring_clk      (ring_clk_core),
    .rst_n         (slice_rst_n),
    .ring_rst_n    (slice_ring_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[31:24]),
    .scan_out      (slice_scan_out[15:8]),
    .slice_ready   (slice_ready[1]),
    .ins_valid     (install_valid[1]),
    .ins_base      (install_base),
    .ins_stride    (install_stride),
    .ins_length    (install_length),
    .ins_credit    (install_credit[1]),
    .dmd_valid     (lookup_valid),
    .dmd_addr      (lookup_addr),
    .dmd_rsp_valid (answer_valid[1]),
    .dmd_rsp_hit   (answer_hit[1]),
    .req_valid     (request_valid[1]),
    .req_chan      (request_chan[3:2]),
    .req_addr      (request_addr[91:46]),
    .req_tag       (request_tag[27:14]),
    .req_credit    (request_credit[7:4]),
    .ret_valid     (return_valid[1]),
    .ret_tag       (return_tag[27:14]),
    .ret_poison    (return_poison[1]),
    .ret_data      (return_data[1023:512]),
    .rel_valid     (release_valid[1]),
    .rel_addr      (release_addr[91:46]),
    .rel_data      (release_data[1023:512]),
    .rel_poison    (release_poison[1]),
    .rel_dmd       (release_dmd[1]),
    .rel_credit    (release_credit[1]),
    .ring_in       (slice_ring_out[63:48]),
    .ring_out      (slice_ring_out[31:16])
  );

  // slice 2, south-west
  src_slice u_slice2 (
    .clk           (clk_core),
    .ring_clk      (ring_clk_core),
    .rst_n         (slice_rst_n),
    .ring_rst_n    (slice_ring_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[7:0]),
    .scan_out      (slice_scan_out[23:16]),
    .slice_ready   (slice_ready[2]),
    .ins_valid     (install_valid[2]),
    .ins_base      (install_base),
    .ins_stride    (install_stride),
    .ins_length    (install_length),
    .ins_credit    (install_credit[2]),
    .dmd_valid     (lookup_valid),
    .dmd_addr      (lookup_addr),
    .dmd_rsp_valid (answer_valid[2]),
    .dmd_rsp_hit   (answer_hit[2]),
    .req_valid     (request_valid[2]),
    .req_chan      (request_chan[5:4]),
    .req_addr      (request_addr[137:92]),
    .req_tag       (request_tag[41:28]),
    .req_credit    (request_credit[11:8]),
    .ret_valid     (return_valid[2]),
    .ret_tag       (return_tag[41:28]),
    .ret_poison    (return_poison[2]),
    .ret_data      (return_data[1535:1024]),
    .rel_valid     (release_valid[2]),
    .rel_addr      (release_addr[137:92]),
    .rel_data      (release_data[1535:1024]),
    .rel_poison    (release_poison[2]),
    .rel_dmd       (release_dmd[2]),
    .rel_credit    (release_credit[2]),
    .ring_in       (slice_ring_out[15:0]),
    .ring_out      (slice_ring_out[47:32])
  );

  // slice 3, south-east
  src_slice u_slice3 (
    .clk           (clk_core),
    .ring_clk      (ring_clk_core),
    .rst_n         (slice_rst_n),
    .ring_rst_n    (slice_ring_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[23:16]),
    .scan_out      (slice_scan_out[31:24]),
    .slice_ready   (slice_ready[3]),
    .ins_valid     (install_valid[3]),
    .ins_base      (install_base),
    .ins_stride    (install_stride),
    .ins_length    (install_length),
    .ins_credit    (install_credit[3]),
    .dmd_valid     (lookup_valid),
    .dmd_addr      (lookup_addr),
    .dmd_rsp_valid (answer_valid[3]),
    .dmd_rsp_hit   (answer_hit[3]),
    .req_valid     (request_valid[3]),
    .req_chan      (request_chan[7:6]),
    .req_addr      (request_addr[183:138]),
    .req_tag       (request_tag[55:42]),
    .req_credit    (request_credit[15:12]),
    .ret_valid     (return_valid[3]),
    .ret_tag       (return_tag[55:42]),
    .ret_poison    (return_poison[3]),
    .ret_data      (return_data[2047:1536]),
    .rel_valid     (release_valid[3]),
    .rel_addr      (release_addr[183:138]),
    .rel_data      (release_data[2047:1536]),
    .rel_poison    (release_poison[3]),
    .rel_dmd       (release_dmd[3]),
    .rel_credit    (release_credit[3]),
    .ring_in       (slice_ring_out[47:32]),
    .ring_out      (slice_ring_out[63:48])
  );

  // In RTL the scan path runs through the slices in the order 0, 2, 3, 1.
  // The flow stitches the spine's own chains into it.
  assign scan_out = slice_scan_out[15:8];

endmodule
