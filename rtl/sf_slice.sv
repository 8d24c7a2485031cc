// Region snoop filter slice: west ingress, in-flight table and dispatch, four
// bank partitions, the back-invalidation sequencer and east egress, and the
// register ring block on its own clock.
module sf_slice (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         west_req_valid,
  input  logic [15:0]  west_req_hdr,
  input  logic [63:0]  west_req_flit,
  output logic         west_req_credit,
  input  logic         west_ntc_valid,
  input  logic [15:0]  west_ntc_hdr,
  input  logic [63:0]  west_ntc_flit,
  output logic         west_ntc_credit,
  output logic         west_link_up,
  input  logic         west_peer_up,

  output logic         east_rsp_valid,
  output logic [15:0]  east_rsp_hdr,
  output logic [63:0]  east_rsp_flit,
  input  logic         east_rsp_credit,
  output logic         east_binv_valid,
  output logic [127:0] east_binv_flit,
  input  logic         east_binv_credit,
  output logic         east_link_up,
  input  logic         east_peer_up,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  input  logic         scan_en,
  // scan_in[7:0] reaches the top's own flops when the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // resets, each synchronized into both clocks
  logic core_rst_n;
  logic ring_rst_in_core_n;
  logic ring_rst_n;
  logic core_rst_in_ring_n;
  logic handshake_core_rst_n;

  sf_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_rst_n)
  );

  sf_sync u_ring_reset_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_rst_in_core_n)
  );

  sf_sync u_ring_reset_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_rst_n)
  );

  sf_sync u_core_reset_ring_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_rst_in_ring_n)
  );

  assign handshake_core_rst_n = core_rst_n & ring_rst_in_core_n;

  // bank ports
  logic [3:0]  req_valid;
  logic        req_notice;
  logic        req_replay;
  logic [3:0]  req_id;
  logic [15:0] req_hdr;
  logic [2:0]  req_line;
  logic [7:0]  req_set;
  logic [22:0] req_tag;
  logic [3:0]  req_credit;
  logic [3:0]  cpl_valid;
  logic [1:0]  cpl_kind [4];
  logic [3:0]  cpl_id [4];
  logic [7:0]  cpl_set [4];
  logic [3:0]  rsp_valid;
  logic [15:0] rsp_hdr [4];
  logic [63:0] rsp_vector [4];
  logic [3:0]  vic_valid;
  logic [7:0]  vic_set [4];
  logic [22:0] vic_tag [4];
  logic [63:0] vic_presence [4];
  logic [7:0]  vic_lines [4];
  logic [3:0]  pend_valid;
  logic [7:0]  pend_set;
  logic [3:0]  err_corrected;
  logic [3:0]  err_hard;
  logic [3:0]  err_uncorrectable;
  logic [3:0]  err_stale;
  logic [3:0]  err_zero;
  logic [3:0]  init_done;
  logic [1:0]  bank_spare [4];
  logic        ecc_enable;

  // west
  logic        req_head_valid;
  logic        req_head_hold;
  logic [15:0] req_head_hdr;
  logic [32:0] req_head_region;
  logic [2:0]  req_head_line;
  logic        req_pop;
  logic        ntc_head_valid;
  logic [15:0] ntc_head_hdr;
  logic [32:0] ntc_head_region;
  logic [2:0]  ntc_head_line;
  logic        ntc_pop;

  sf_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .banks_ready     (&init_done),
    .west_req_valid  (west_req_valid),
    .west_req_hdr    (west_req_hdr),
    .west_req_flit   (west_req_flit),
    .west_req_credit (west_req_credit),
    .west_ntc_valid  (west_ntc_valid),
    .west_ntc_hdr    (west_ntc_hdr),
    .west_ntc_flit   (west_ntc_flit),
    .west_ntc_credit (west_ntc_credit),
    .west_link_up    (west_link_up),
    .west_peer_up    (west_peer_up),
    .req_head_valid  (req_head_valid),
    .req_head_hold   (req_head_hold),
    .req_head_hdr    (req_head_hdr),
    .req_head_region (req_head_region),
    .req_head_line   (req_head_line),
    .req_pop         (req_pop),
    .ntc_head_valid  (ntc_head_valid),
    .ntc_head_hdr    (ntc_head_hdr),
    .ntc_head_region (ntc_head_region),
    .ntc_head_line   (ntc_head_line),
    .ntc_pop         (ntc_pop)
  );

  logic        issue_valid;
  logic        issue_notice;
  logic        issue_replay;
  logic [3:0]  issue_id;
  logic [15:0] issue_hdr;
  logic [32:0] issue_region;
  logic [2:0]  issue_line;
  logic [3:0]  bank_ready;
  logic        slot_ready;
  logic [2:0]  slot_release;
  logic        response_sent;

  sf_inflight u_inflight (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_head_valid  (req_head_valid),
    .req_head_hold   (req_head_hold),
    .req_head_hdr    (req_head_hdr),
    .req_head_region (req_head_region),
    .req_head_line   (req_head_line),
    .req_pop         (req_pop),
    .ntc_head_valid  (ntc_head_valid),
    .ntc_head_hdr    (ntc_head_hdr),
    .ntc_head_region (ntc_head_region),
    .ntc_head_line   (ntc_head_line),
    .ntc_pop         (ntc_pop),
    .cpl_valid       (cpl_valid),
    .cpl_kind        (cpl_kind),
    .cpl_id          (cpl_id),
    .cpl_set         (cpl_set),
    .bank_ready      (bank_ready),
    .slot_ready      (slot_ready),
    .issue_valid     (issue_valid),
    .issue_notice    (issue_notice),
    .issue_replay    (issue_replay),
    .issue_id        (issue_id),
    .issue_hdr       (issue_hdr),
    .issue_region    (issue_region),
    .issue_line      (issue_line),
    .slot_release    (slot_release)
  );

  sf_dispatch u_dispatch (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_notice  (issue_notice),
    .issue_replay  (issue_replay),
    .issue_id      (issue_id),
    .issue_hdr     (issue_hdr),
    .issue_region  (issue_region),
    .issue_line    (issue_line),
    .bank_ready    (bank_ready),
    .slot_ready    (slot_ready),
    .bank_credit   (req_credit),
    .response_sent (response_sent),
    .slot_release  (slot_release),
    .bank_valid    (req_valid),
    .bank_notice   (req_notice),
    .bank_replay   (req_replay),
    .bank_id       (req_id),
    .bank_hdr      (req_hdr),
    .bank_line     (req_line),
    .bank_set      (req_set),
    .bank_tag      (req_tag)
  );

  // banks; spare output 0 of each feeds STATUS bit 2, spare output 1 is unused
  /* verilator lint_off PINCONNECTEMPTY */
  sf_bank u_bank0 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .req_valid         (req_valid[0]),
    .req_notice        (req_notice),
    .req_replay        (req_replay),
    .req_id            (req_id),
    .req_hdr           (req_hdr),
    .req_line          (req_line),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_credit        (req_credit[0]),
    .cpl_valid         (cpl_valid[0]),
    .cpl_kind          (cpl_kind[0]),
    .cpl_id            (cpl_id[0]),
    .cpl_set           (cpl_set[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_hdr           (rsp_hdr[0]),
    .rsp_vector        (rsp_vector[0]),
    .vic_valid         (vic_valid[0]),
    .vic_set           (vic_set[0]),
    .vic_tag           (vic_tag[0]),
    .vic_presence      (vic_presence[0]),
    .vic_lines         (vic_lines[0]),
    .pend_valid        (pend_valid[0]),
    .pend_set          (pend_set),
    .err_corrected     (err_corrected[0]),
    .err_hard          (err_hard[0]),
    .err_uncorrectable (err_uncorrectable[0]),
    .err_stale         (err_stale[0]),
    .err_zero          (err_zero[0]),
    .ecc_enable        (ecc_enable),
    .init_done         (init_done[0]),
    .spare_in          (2'b00),
    .spare_out         (bank_spare[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  sf_bank u_bank1 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .req_valid         (req_valid[1]),
    .req_notice        (req_notice),
    .req_replay        (req_replay),
    .req_id            (req_id),
    .req_hdr           (req_hdr),
    .req_line          (req_line),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_credit        (req_credit[1]),
    .cpl_valid         (cpl_valid[1]),
    .cpl_kind          (cpl_kind[1]),
    .cpl_id            (cpl_id[1]),
    .cpl_set           (cpl_set[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_hdr           (rsp_hdr[1]),
    .rsp_vector        (rsp_vector[1]),
    .vic_valid         (vic_valid[1]),
    .vic_set           (vic_set[1]),
    .vic_tag           (vic_tag[1]),
    .vic_presence      (vic_presence[1]),
    .vic_lines         (vic_lines[1]),
    .pend_valid        (pend_valid[1]),
    .pend_set          (pend_set),
    .err_corrected     (err_corrected[1]),
    .err_hard          (err_hard[1]),
    .err_uncorrectable (err_uncorrectable[1]),
    .err_stale         (err_stale[1]),
    .err_zero          (err_zero[1]),
    .ecc_enable        (ecc_enable),
    .init_done         (init_done[1]),
    .spare_in          (2'b00),
    .spare_out         (bank_spare[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  sf_bank u_bank2 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .req_valid         (req_valid[2]),
    .req_notice        (req_notice),
    .req_replay        (req_replay),
    .req_id            (req_id),
    .req_hdr           (req_hdr),
    .req_line          (req_line),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_credit        (req_credit[2]),
    .cpl_valid         (cpl_valid[2]),
    .cpl_kind          (cpl_kind[2]),
    .cpl_id            (cpl_id[2]),
    .cpl_set           (cpl_set[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_hdr           (rsp_hdr[2]),
    .rsp_vector        (rsp_vector[2]),
    .vic_valid         (vic_valid[2]),
    .vic_set           (vic_set[2]),
    .vic_tag           (vic_tag[2]),
    .vic_presence      (vic_presence[2]),
    .vic_lines         (vic_lines[2]),
    .pend_valid        (pend_valid[2]),
    .pend_set          (pend_set),
    .err_corrected     (err_corrected[2]),
    .err_hard          (err_hard[2]),
    .err_uncorrectable (err_uncorrectable[2]),
    .err_stale         (err_stale[2]),
    .err_zero          (err_zero[2]),
    .ecc_enable        (ecc_enable),
    .init_done         (init_done[2]),
    .spare_in          (2'b00),
    .spare_out         (bank_spare[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  sf_bank u_bank3 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .req_valid         (req_valid[3]),
    .req_notice        (req_notice),
    .req_replay        (req_replay),
    .req_id            (req_id),
    .req_hdr           (req_hdr),
    .req_line          (req_line),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_credit        (req_credit[3]),
    .cpl_valid         (cpl_valid[3]),
    .cpl_kind          (cpl_kind[3]),
    .cpl_id            (cpl_id[3]),
    .cpl_set           (cpl_set[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_hdr           (rsp_hdr[3]),
    .rsp_vector        (rsp_vector[3]),
    .vic_valid         (vic_valid[3]),
    .vic_set           (vic_set[3]),
    .vic_tag           (vic_tag[3]),
    .vic_presence      (vic_presence[3]),
    .vic_lines         (vic_lines[3]),
    .pend_valid        (pend_valid[3]),
    .pend_set          (pend_set),
    .err_corrected     (err_corrected[3]),
    .err_hard          (err_hard[3]),
    .err_uncorrectable (err_uncorrectable[3]),
    .err_stale         (err_stale[3]),
    .err_zero          (err_zero[3]),
    .ecc_enable        (ecc_enable),
    .init_done         (init_done[3]),
    .spare_in          (2'b00),
    .spare_out         (bank_spare[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // east
  logic         inv_valid;
  logic [127:0] inv_flit;
  logic         inv_ready;
  logic         store_busy;

  sf_binv u_binv (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ring_node_id  (ring_node_id),
    .vic_valid     (vic_valid),
    .vic_set       (vic_set),
    .vic_tag       (vic_tag),
    .vic_presence  (vic_presence),
    .vic_lines     (vic_lines),
    .rsp_valid     (rsp_valid),
    .response_sent (response_sent),
    .inv_valid     (inv_valid),
    .inv_flit      (inv_flit),
    .inv_ready     (inv_ready),
    .pend_valid    (pend_valid),
    .pend_set      (pend_set),
    .busy          (store_busy)
  );

  sf_egress u_egress (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rsp_valid        (rsp_valid),
    .rsp_hdr          (rsp_hdr),
    .rsp_vector       (rsp_vector),
    .inv_valid        (inv_valid),
    .inv_flit         (inv_flit),
    .inv_ready        (inv_ready),
    .response_sent    (response_sent),
    .east_rsp_valid   (east_rsp_valid),
    .east_rsp_hdr     (east_rsp_hdr),
    .east_rsp_flit    (east_rsp_flit),
    .east_rsp_credit  (east_rsp_credit),
    .east_binv_valid  (east_binv_valid),
    .east_binv_flit   (east_binv_flit),
    .east_binv_credit (east_binv_credit),
    .east_link_up     (east_link_up),
    .east_peer_up     (east_peer_up)
  );

  // ring block
  logic        access_request;
  logic        access_write;
  logic [2:0]  access_address;
  logic [31:0] access_data;
  logic        access_ack;
  logic [31:0] access_read_data;

  sf_ring u_ring (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .core_rst_n       (core_rst_in_ring_n),
    .scan_en          (scan_en),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_ack       (access_ack),
    .access_read_data (access_read_data)
  );

  sf_regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .handshake_rst_n   (handshake_core_rst_n),
    .scan_en           (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data),
    .err_corrected     (err_corrected),
    .err_hard          (err_hard),
    .err_uncorrectable (err_uncorrectable),
    .err_stale         (err_stale),
    .err_zero          (err_zero),
    .init_done         (&init_done),
    .store_busy        (store_busy),
    .bank_flag         (bank_spare[0][0] | bank_spare[1][0] | bank_spare[2][0] | bank_spare[3][0]),
    .ecc_enable        (ecc_enable)
  );

  // the flow stitches the top's own chains
  assign scan_out[7:0] = 8'h00;

endmodule
