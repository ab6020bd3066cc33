// Core of the route-table engine with every unit connected.
module ert_core #(
  parameter int SMP_SLOTS = 6
) (
  input  logic        core_clk,
  input  logic        rst_pad_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        west_clk,
  input  logic [15:0] west_data,
  input  logic        west_valid,
  input  logic        west_last,

  output logic        east_clk,
  output logic [15:0] east_data,
  output logic        east_valid,
  output logic        east_last,

  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // CLOCKS AND RESETS

  logic clk;
  logic link_clk;
  logic spi_clk;
  logic dec_clk;
  logic dec_clk_q;
  logic dec_phase;
  logic chip_rst_n;
  logic core_clear;
  logic fifo_clear;
  logic fifo_rst_n;
  logic link_chip_rst_n;
  logic spi_rst_n;
  logic dec_rst_n;
  logic core_in_reset;
  logic link_in_reset;
  logic core_reset_req;
  logic link_reset_req;
  logic east_boundary;

  clock_reset u_clock_reset (
    .core_clk_pad    (core_clk),
    .west_clk_pad    (west_clk),
    .spi_sck_pad     (spi_sck),
    .rst_pad_n       (rst_pad_n),
    .test_mode       (test_mode),
    .core_reset_req  (core_reset_req),
    .link_reset_req  (link_reset_req),
    .east_boundary   (east_boundary),
    .clk             (clk),
    .link_clk        (link_clk),
    .spi_clk         (spi_clk),
    .dec_clk         (dec_clk),
    .dec_clk_q       (dec_clk_q),
    .dec_phase       (dec_phase),
    .chip_rst_n      (chip_rst_n),
    .core_clear      (core_clear),
    .fifo_clear      (fifo_clear),
    .fifo_rst_n      (fifo_rst_n),
    .link_chip_rst_n (link_chip_rst_n),
    .spi_rst_n       (spi_rst_n),
    .dec_rst_n       (dec_rst_n),
    .core_in_reset   (core_in_reset),
    .link_in_reset   (link_in_reset)
  );

  // WEST RECEIVE AND MESSAGE FIFO

  logic        write_open;
  logic        msg_write;
  logic [82:0] msg_entry;
  logic        rd_valid;
  logic [82:0] rd_data;
  logic        rd_pop;
  logic        west_ready;

  link_rx u_link_rx (
    .link_clk        (link_clk),
    .link_chip_rst_n (link_chip_rst_n),
    .scan_en         (scan_en),
    .west_data       (west_data),
    .west_valid      (west_valid),
    .west_last       (west_last),
    .write_open      (write_open),
    .msg_write       (msg_write),
    .msg_entry       (msg_entry)
  );

  msg_fifo u_msg_fifo (
    .link_clk        (link_clk),
    .clk             (clk),
    .fifo_rst_n      (fifo_rst_n),
    .chip_rst_n      (chip_rst_n),
    .fifo_clear      (fifo_clear),
    .rst_pad_n       (rst_pad_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .msg_write       (msg_write),
    .msg_entry       (msg_entry),
    .write_open      (write_open),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .west_ready      (west_ready)
  );

  // DISPATCH, S0

  logic        lookup_next_valid;
  logic [63:0] lookup_next_addr;
  logic        lookup_valid;
  logic [63:0] lookup_addr;
  logic [7:0]  lookup_tag;
  logic [4:0]  lookup_src;
  logic        phy_event_valid;
  logic [4:0]  phy_event_phy;
  logic        phy_event_link_up;
  logic [1:0]  phy_event_type;
  logic [63:0] phy_event_addr;
  logic        bcast_valid;
  logic [4:0]  bcast_phy;
  logic        smp_rsp_valid;
  logic [2:0]  smp_rsp_slot;
  logic        smp_rsp_walk;
  logic [6:0]  smp_rsp_chunk;
  logic        smp_rsp_final;
  logic [3:0]  smp_rsp_bytes;
  logic [63:0] smp_rsp_data;
  logic        malformed_event;

  dispatch u_dispatch (
    .clk               (clk),
    .chip_rst_n        (chip_rst_n),
    .core_clear        (core_clear),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_pop            (rd_pop),
    .lookup_next_valid (lookup_next_valid),
    .lookup_next_addr  (lookup_next_addr),
    .lookup_valid      (lookup_valid),
    .lookup_addr       (lookup_addr),
    .lookup_tag        (lookup_tag),
    .lookup_src        (lookup_src),
    .phy_event_valid   (phy_event_valid),
    .phy_event_phy     (phy_event_phy),
    .phy_event_link_up (phy_event_link_up),
    .phy_event_type    (phy_event_type),
    .phy_event_addr    (phy_event_addr),
    .bcast_valid       (bcast_valid),
    .bcast_phy         (bcast_phy),
    .smp_rsp_valid     (smp_rsp_valid),
    .smp_rsp_slot      (smp_rsp_slot),
    .smp_rsp_walk      (smp_rsp_walk),
    .smp_rsp_chunk     (smp_rsp_chunk),
    .smp_rsp_final     (smp_rsp_final),
    .smp_rsp_bytes     (smp_rsp_bytes),
    .smp_rsp_data      (smp_rsp_data),
    .malformed_event   (malformed_event)
  );

  // DIRECT ATTACH, S1 TO S3

  logic [63:0]  own_addr;
  logic         own_hit;
  logic         direct_hit;
  logic [4:0]   direct_phy;
  logic [23:0]  phy_attached;
  logic [7:0]   phy_expander;
  logic [511:0] route_phy_addr;
  logic         route_phy_change;
  logic [4:0]   attach_rd_phy;
  logic [63:0]  attach_rd_addr;

  // Phy state is cleared by a link reset as well as a core reset
  attach_table u_attach_table (
    .clk               (clk),
    .chip_rst_n        (chip_rst_n),
    .core_clear        (core_clear),
    .phy_clear         (fifo_clear),
    .scan_en           (scan_en),
    .phy_event_valid   (phy_event_valid),
    .phy_event_phy     (phy_event_phy),
    .phy_event_link_up (phy_event_link_up),
    .phy_event_type    (phy_event_type),
    .phy_event_addr    (phy_event_addr),
    .lookup_valid      (lookup_valid),
    .lookup_next_addr  (lookup_next_addr),
    .own_addr          (own_addr),
    .own_hit           (own_hit),
    .direct_hit        (direct_hit),
    .direct_phy        (direct_phy),
    .phy_attached      (phy_attached),
    .phy_expander      (phy_expander),
    .route_phy_addr    (route_phy_addr),
    .route_phy_change  (route_phy_change),
    .attach_rd_phy     (attach_rd_phy),
    .attach_rd_addr    (attach_rd_addr)
  );

  // HASH TABLE, S1 TO S3

  logic        table_hit;
  logic [2:0]  table_port;
  logic        maint_valid;
  logic        maint_delete;
  logic [59:0] maint_addr;
  logic [2:0]  maint_port;
  logic        maint_done;
  logic        maint_refused;
  logic        hash_busy;
  logic        refused_event;
  logic        table_rd_valid;
  logic [3:0]  table_rd_sel;
  logic [8:0]  table_rd_index;
  logic        hash_rd_done;
  logic [63:0] hash_rd_data;
  logic        route_rd_done;
  logic [63:0] route_rd_data;
  logic        list_rd_done;
  logic [63:0] list_rd_data;
  logic        fill_done;
  logic        bist_start;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        hash_bist_fail;
  logic        route_bist_fail;
  logic        list_bist_fail;
  logic        bist_done;
  logic        bist_fail;

  hash_bank u_hash_bank (
    .clk               (clk),
    .core_clear        (core_clear),
    .chip_rst_n        (chip_rst_n),
    .fill_done         (fill_done),
    .lookup_next_valid (lookup_next_valid),
    .lookup_next_addr  (lookup_next_addr),
    .lookup_addr       (lookup_addr),
    .table_hit         (table_hit),
    .table_port        (table_port),
    .maint_valid       (maint_valid),
    .maint_delete      (maint_delete),
    .maint_addr        (maint_addr),
    .maint_port        (maint_port),
    .maint_done        (maint_done),
    .maint_refused     (maint_refused),
    .hash_busy         (hash_busy),
    .table_rd_valid    (table_rd_valid),
    .table_rd_sel      (table_rd_sel),
    .table_rd_index    (table_rd_index),
    .hash_rd_done      (hash_rd_done),
    .hash_rd_data      (hash_rd_data),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .hash_bist_fail    (hash_bist_fail)
  );

  assign refused_event = maint_done & maint_refused;

  // MERGE, S4

  logic        subtractive_enable;
  logic [4:0]  subtractive_phy;
  logic        decision_valid;
  logic [15:0] decision_beat;
  logic        decision_valid_next;
  logic [15:0] decision_beat_next;

  lookup_merge u_lookup_merge (
    .clk                 (clk),
    .chip_rst_n          (chip_rst_n),
    .core_clear          (core_clear),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .lookup_src          (lookup_src),
    .own_hit             (own_hit),
    .direct_hit          (direct_hit),
    .direct_phy          (direct_phy),
    .table_hit           (table_hit),
    .table_port          (table_port),
    .subtractive_enable  (subtractive_enable),
    .subtractive_phy     (subtractive_phy),
    .decision_valid      (decision_valid),
    .decision_beat       (decision_beat),
    .decision_valid_next (decision_valid_next),
    .decision_beat_next  (decision_beat_next)
  );

  // EAST TRANSMIT

  logic        lookup_event;
  logic        smp_req_valid;
  logic        smp_req_ready;
  logic [15:0] smp_req_header;
  logic [63:0] smp_req_addr;

  east_tx u_east_tx (
    .clk                 (clk),
    .chip_rst_n          (chip_rst_n),
    .core_clear          (core_clear),
    .scan_en             (scan_en),
    .dec_clk             (dec_clk),
    .dec_clk_q           (dec_clk_q),
    .dec_rst_n           (dec_rst_n),
    .dec_phase           (dec_phase),
    .decision_valid      (decision_valid),
    .decision_beat       (decision_beat),
    .decision_valid_next (decision_valid_next),
    .decision_beat_next  (decision_beat_next),
    .smp_req_valid       (smp_req_valid),
    .smp_req_ready       (smp_req_ready),
    .smp_req_header      (smp_req_header),
    .smp_req_addr        (smp_req_addr),
    .east_boundary       (east_boundary),
    .decision_sent       (lookup_event),
    .east_clk            (east_clk),
    .east_data           (east_data),
    .east_valid          (east_valid),
    .east_last           (east_last)
  );

  // DISCOVERY

  logic [19:0] smp_timeout;
  logic        walk_start_req;
  logic        walk_active;
  logic        sweep_active;
  logic        walk_done_event;
  logic        walk_incomplete_event;
  logic        smp_drop_event;
  logic        route_refused_event;
  logic        buf_wr_en;
  logic [2:0]  buf_wr_slot;
  logic [2:0]  buf_wr_word;
  logic [63:0] buf_wr_data;
  logic        buf_clear_en;
  logic [2:0]  buf_clear_slot;
  logic [2:0]  buf_rd_slot;
  logic [2:0]  buf_rd_word;
  logic [63:0] buf_rd_data;
  logic        rs_req;
  logic [1:0]  rs_op;
  logic        rs_port;
  logic [8:0]  rs_addr;
  logic [63:0] rs_wdata;
  logic        rs_stall_next;
  logic [63:0] rs_rdata;
  logic        el_req;
  logic [1:0]  el_op;
  logic [7:0]  el_index;
  logic [63:0] el_wdata;
  logic        el_stall_next;
  logic [63:0] el_rdata;

  discovery #(
    .SMP_SLOTS (SMP_SLOTS)
  ) u_discovery (
    .clk                   (clk),
    .chip_rst_n            (chip_rst_n),
    .core_clear            (core_clear),
    .fill_done             (fill_done),
    .bcast_valid           (bcast_valid),
    .route_phy_change      (route_phy_change),
    .walk_start_req        (walk_start_req),
    .phy_expander          (phy_expander),
    .route_phy_addr        (route_phy_addr),
    .own_addr              (own_addr),
    .smp_timeout           (smp_timeout),
    .smp_rsp_valid         (smp_rsp_valid),
    .smp_rsp_slot          (smp_rsp_slot),
    .smp_rsp_walk          (smp_rsp_walk),
    .smp_rsp_chunk         (smp_rsp_chunk),
    .smp_rsp_final         (smp_rsp_final),
    .smp_rsp_data          (smp_rsp_data),
    .smp_req_valid         (smp_req_valid),
    .smp_req_ready         (smp_req_ready),
    .smp_req_header        (smp_req_header),
    .smp_req_addr          (smp_req_addr),
    .maint_valid           (maint_valid),
    .maint_delete          (maint_delete),
    .maint_addr            (maint_addr),
    .maint_port            (maint_port),
    .maint_done            (maint_done),
    .buf_wr_en             (buf_wr_en),
    .buf_wr_slot           (buf_wr_slot),
    .buf_wr_word           (buf_wr_word),
    .buf_wr_data           (buf_wr_data),
    .buf_clear_en          (buf_clear_en),
    .buf_clear_slot        (buf_clear_slot),
    .buf_rd_slot           (buf_rd_slot),
    .buf_rd_word           (buf_rd_word),
    .buf_rd_data           (buf_rd_data),
    .rs_req                (rs_req),
    .rs_op                 (rs_op),
    .rs_port               (rs_port),
    .rs_addr               (rs_addr),
    .rs_wdata              (rs_wdata),
    .rs_stall_next         (rs_stall_next),
    .rs_rdata              (rs_rdata),
    .el_req                (el_req),
    .el_op                 (el_op),
    .el_index              (el_index),
    .el_wdata              (el_wdata),
    .el_stall_next         (el_stall_next),
    .el_rdata              (el_rdata),
    .walk_active           (walk_active),
    .sweep_active          (sweep_active),
    .walk_done_event       (walk_done_event),
    .walk_incomplete_event (walk_incomplete_event),
    .smp_drop_event        (smp_drop_event),
    .route_refused_event   (route_refused_event)
  );

  smp_buffer #(
    .SMP_SLOTS (SMP_SLOTS)
  ) u_smp_buffer (
    .clk            (clk),
    .chip_rst_n     (chip_rst_n),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .buf_wr_en      (buf_wr_en),
    .buf_wr_slot    (buf_wr_slot),
    .buf_wr_word    (buf_wr_word),
    .buf_wr_data    (buf_wr_data),
    .buf_clear_en   (buf_clear_en),
    .buf_clear_slot (buf_clear_slot),
    .buf_rd_slot    (buf_rd_slot),
    .buf_rd_word    (buf_rd_word),
    .buf_rd_data    (buf_rd_data)
  );

  expander_list u_expander_list (
    .clk            (clk),
    .chip_rst_n     (chip_rst_n),
    .core_clear     (core_clear),
    .el_req         (el_req),
    .el_op          (el_op),
    .el_index       (el_index),
    .el_wdata       (el_wdata),
    .el_stall_next  (el_stall_next),
    .el_rdata       (el_rdata),
    .table_rd_valid (table_rd_valid),
    .table_rd_sel   (table_rd_sel),
    .table_rd_index (table_rd_index),
    .list_rd_done   (list_rd_done),
    .list_rd_data   (list_rd_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .list_bist_fail (list_bist_fail)
  );

  route_store u_route_store (
    .clk             (clk),
    .chip_rst_n      (chip_rst_n),
    .core_clear      (core_clear),
    .rs_req          (rs_req),
    .rs_op           (rs_op),
    .rs_port         (rs_port),
    .rs_addr         (rs_addr),
    .rs_wdata        (rs_wdata),
    .rs_stall_next   (rs_stall_next),
    .rs_rdata        (rs_rdata),
    .table_rd_valid  (table_rd_valid),
    .table_rd_sel    (table_rd_sel),
    .table_rd_index  (table_rd_index),
    .route_rd_done   (route_rd_done),
    .route_rd_data   (route_rd_data),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .route_bist_fail (route_bist_fail)
  );

  // SPI AND REGISTERS

  logic        reg_write_valid;
  logic        reg_read_valid;
  logic        reg_read_complete;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_read_done;
  logic [31:0] reg_read_data;

  spi_slave u_spi_slave (
    .spi_clk           (spi_clk),
    .spi_rst_n         (spi_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .spi_csn           (spi_csn),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .clk               (clk),
    .chip_rst_n        (chip_rst_n),
    .reg_write_valid   (reg_write_valid),
    .reg_read_valid    (reg_read_valid),
    .reg_read_complete (reg_read_complete),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_done     (reg_read_done),
    .reg_read_data     (reg_read_data)
  );

  regfile u_regfile (
    .clk                   (clk),
    .chip_rst_n            (chip_rst_n),
    .scan_en               (scan_en),
    .reg_write_valid       (reg_write_valid),
    .reg_read_valid        (reg_read_valid),
    .reg_read_complete     (reg_read_complete),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_done         (reg_read_done),
    .reg_read_data         (reg_read_data),
    .own_addr              (own_addr),
    .subtractive_enable    (subtractive_enable),
    .subtractive_phy       (subtractive_phy),
    .smp_timeout           (smp_timeout),
    .walk_start_req        (walk_start_req),
    .core_reset_req        (core_reset_req),
    .link_reset_req        (link_reset_req),
    .bist_start            (bist_start),
    .table_rd_valid        (table_rd_valid),
    .table_rd_sel          (table_rd_sel),
    .table_rd_index        (table_rd_index),
    .hash_rd_done          (hash_rd_done),
    .hash_rd_data          (hash_rd_data),
    .route_rd_done         (route_rd_done),
    .route_rd_data         (route_rd_data),
    .list_rd_done          (list_rd_done),
    .list_rd_data          (list_rd_data),
    .attach_rd_phy         (attach_rd_phy),
    .attach_rd_addr        (attach_rd_addr),
    .phy_attached          (phy_attached),
    .lookup_event          (lookup_event),
    .malformed_event       (malformed_event),
    .refused_event         (refused_event),
    .route_refused_event   (route_refused_event),
    .smp_drop_event        (smp_drop_event),
    .walk_done_event       (walk_done_event),
    .walk_incomplete_event (walk_incomplete_event),
    .core_in_reset         (core_in_reset),
    .link_in_reset         (link_in_reset),
    .west_ready            (west_ready),
    .hash_busy             (hash_busy),
    .walk_active           (walk_active),
    .sweep_active          (sweep_active),
    .fill_done             (fill_done),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .irq                   (irq)
  );

  sram_bist u_sram_bist (
    .clk             (clk),
    .chip_rst_n      (chip_rst_n),
    .core_in_reset   (core_in_reset),
    .bist_start      (bist_start),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .hash_bist_fail  (hash_bist_fail),
    .route_bist_fail (route_bist_fail),
    .list_bist_fail  (list_bist_fail),
    .fill_done       (fill_done),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

endmodule
