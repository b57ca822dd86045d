// Ararat-WM divergent ray-query wave manager
module ararat_wm
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 33
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         trv_valid,
  output logic         trv_ready,
  input  logic [3:0]   trv_lane_valid,
  input  logic [303:0] trv_result,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [1:0]   seq_kind,
  input  logic [5:0]   seq_wave,
  input  logic [31:0]  seq_pc,
  input  logic [31:0]  seq_mask,
  output logic         seq_applied,
  output logic [5:0]   seq_applied_wave,

  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [5:0]   iss_wave,
  output logic [31:0]  iss_pc,
  output logic [31:0]  iss_mask,
  output logic         iss_swap,
  output logic [5:0]   iss_partner,

  output logic         wb_valid,
  output logic [5:0]   wb_wave,
  output logic [1:0]   wb_group,
  output logic [7:0]   wb_lane_mask,
  output logic [47:0]  wb_home,
  output logic [511:0] wb_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic axi_rst;

  wm_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst    (core_rst)
  );

  wm_sync #(
    .RESET_VALUE (1'b1)
  ) u_axi_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst    (axi_rst)
  );

  // Configuration from the AXI domain
  logic        cfg_swap_enable;
  logic [5:0]  cfg_min_gain;
  logic [5:0]  cfg_proceed_threshold;
  logic [15:0] cfg_timeout;

  // Ingest and hit store
  logic [15:0][2:0]  bank_space;
  logic [3:0]        push_valid;
  logic [3:0][4:0]   push_lane;
  logic [3:0][5:0]   push_tag;
  logic [3:0][63:0]  push_record;
  logic [2:0]        parity_error_count;
  logic [2:0]        tag_error_count;
  logic [4:0]        results_accepted;
  logic [15:0]       read_valid;
  logic [15:0][6:0]  read_addr;
  logic [15:0][63:0] read_data;
  logic [15:0]       commit_valid;
  logic [15:0][5:0]  commit_tag;
  logic [15:0]       commit_lane_hi;
  logic [15:0]       commit_accept;

  wm_ingest #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_ingest (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .trv_valid          (trv_valid),
    .trv_ready          (trv_ready),
    .trv_lane_valid     (trv_lane_valid),
    .trv_result         (trv_result),
    .bank_space         (bank_space),
    .push_valid         (push_valid),
    .push_lane          (push_lane),
    .push_tag           (push_tag),
    .push_record        (push_record),
    .parity_error_count (parity_error_count),
    .tag_error_count    (tag_error_count)
  );

  wm_hit_store u_hit_store (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_lane      (push_lane),
    .push_tag       (push_tag),
    .push_record    (push_record),
    .bank_space     (bank_space),
    .read_valid     (read_valid),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .commit_valid   (commit_valid),
    .commit_tag     (commit_tag),
    .commit_lane_hi (commit_lane_hi),
    .commit_accept  (commit_accept)
  );

  // Scoreboard
  logic [15:0][5:0]                      commit_slot;
  logic                                  release_valid;
  logic [5:0]                            release_slot;
  logic [5:0]                            release_source;
  logic [31:0]                           release_mask;
  logic                                  arrival_valid;
  logic [1:0]                            arrival_kind;
  logic [5:0]                            arrival_slot;
  logic [31:0]                           arrival_pc;
  logic [31:0]                           arrival_mask;
  logic                                  arrival_error;
  logic                                  pop_done_valid;
  logic [5:0]                            pop_done_slot;
  logic [31:0]                           pop_done_pc;
  logic [31:0]                           pop_done_counter;
  logic [31:0]                           pop_done_pending;
  logic [WAVE_SLOTS-1:0]                 pick;
  logic                                  decision_valid;
  logic                                  decision_fallback;
  logic [5:0]                            decision_slot;
  logic [5:0]                            decision_partner;
  logic                                  decision_swap;
  logic [31:0]                           decision_swap_lanes;
  logic                                  decision_proceed;
  logic [31:0]                           decision_proceed_lanes;
  logic                                  decision_push;
  logic                                  decision_backoff;
  logic [31:0]                           now;
  logic [WAVE_SLOTS-1:0]                 group_valid;
  logic [WAVE_SLOTS-1:0]                 popping;
  logic [WAVE_SLOTS-1:0]                 backoff;
  logic [WAVE_SLOTS-1:0]                 in_flight;
  logic [WAVE_SLOTS-1:0]                 fallback_flight;
  logic [WAVE_SLOTS-1:0]                 fallback_deciding;
  logic [WAVE_SLOTS-1:0]                 spoiled;
  logic                                  pick_fallback;
  logic [WAVE_SLOTS-1:0]                 backoff_late;
  logic [WAVE_SLOTS-1:0]                 reserved;
  logic [WAVE_SLOTS-1:0]                 displaced_any;
  logic [WAVE_SLOTS-1:0]                 incoming;
  logic [WAVE_SLOTS-1:0]                 borrowing;
  logic [WAVE_SLOTS-1:0][31:0]           slot_swappable;
  logic [WAVE_SLOTS-1:0][5:0]            slot_partner;
  logic                                  decision_returned;
  logic                                  decision_loan;
  logic [5:0]                            decision_lender;
  logic [WAVE_SLOTS-1:0]                 partner_ok;
  logic [WAVE_SLOTS-1:0][31:0]           slot_pc;
  logic [WAVE_SLOTS-1:0][31:0]           slot_group;
  logic [WAVE_SLOTS-1:0][31:0]           slot_ready;
  logic [WAVE_SLOTS-1:0][31:0]           slot_traversing;
  logic [WAVE_SLOTS-1:0][31:0]           slot_displaced;
  logic [WAVE_SLOTS-1:0][5:0]            slot_source;
  logic [WAVE_SLOTS-1:0][4:0]            slot_depth;
  logic [WAVE_SLOTS-1:0][31:0]           slot_stamp;
  logic [WAVE_SLOTS-1:0][WAVE_SLOTS-1:0] older;
  logic [4:0]                            protocol_error_count;

  wm_scoreboard #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_scoreboard (
    .clk                    (clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .commit_valid           (commit_valid),
    .commit_tag             (commit_tag),
    .commit_lane_hi         (commit_lane_hi),
    .commit_slot            (commit_slot),
    .commit_accept          (commit_accept),
    .release_valid          (release_valid),
    .release_slot           (release_slot),
    .release_source         (release_source),
    .release_mask           (release_mask),
    .arrival_valid          (arrival_valid),
    .arrival_kind           (arrival_kind),
    .arrival_slot           (arrival_slot),
    .arrival_pc             (arrival_pc),
    .arrival_mask           (arrival_mask),
    .arrival_error          (arrival_error),
    .pop_valid              (pop_done_valid),
    .pop_slot               (pop_done_slot),
    .pop_pc                 (pop_done_pc),
    .pop_counter            (pop_done_counter),
    .pop_pending            (pop_done_pending),
    .pick                   (pick),
    .pick_fallback          (pick_fallback),
    .reserved               (reserved),
    .decision_valid         (decision_valid),
    .decision_fallback      (decision_fallback),
    .decision_slot          (decision_slot),
    .decision_partner       (decision_partner),
    .decision_swap          (decision_swap),
    .decision_swap_lanes    (decision_swap_lanes),
    .decision_proceed       (decision_proceed),
    .decision_proceed_lanes (decision_proceed_lanes),
    .decision_push          (decision_push),
    .decision_backoff       (decision_backoff),
    .decision_returned      (decision_returned),
    .decision_loan          (decision_loan),
    .decision_lender        (decision_lender),
    .now                    (now),
    .group_valid            (group_valid),
    .popping                (popping),
    .backoff                (backoff),
    .in_flight              (in_flight),
    .fallback_flight        (fallback_flight),
    .fallback_deciding      (fallback_deciding),
    .spoiled                (spoiled),
    .backoff_late           (backoff_late),
    .displaced_any          (displaced_any),
    .incoming               (incoming),
    .borrowing              (borrowing),
    .partner_ok             (partner_ok),
    .slot_pc                (slot_pc),
    .slot_group             (slot_group),
    .slot_swappable         (slot_swappable),
    .slot_traversing        (slot_traversing),
    .slot_displaced         (slot_displaced),
    .slot_ready             (slot_ready),
    .slot_partner           (slot_partner),
    .slot_source            (slot_source),
    .slot_depth             (slot_depth),
    .slot_stamp             (slot_stamp),
    .older                  (older),
    .protocol_error_count   (protocol_error_count),
    .results_accepted       (results_accepted)
  );

  // Pick, partner search and decision
  logic                  picked_valid;
  logic                  picked_fallback;
  logic [WAVE_SLOTS-1:0] picked;
  logic [5:0]            picked_slot;
  logic                  picture_valid;
  picture_t              picture;
  logic                  partner_valid;
  logic [WAVE_SLOTS-1:0] partner;
  logic                  partner_spoiled;
  logic [WAVE_SLOTS-1:0] same_pc;

  wm_select #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_select (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .popping      (popping),
    .in_flight    (in_flight),
    .fallback_flight (fallback_flight),
    .fallback_deciding (fallback_deciding),
    .reserved     (reserved),
    .backoff      (backoff),
    .same_pc      (same_pc),
    .backoff_late (backoff_late),
    .older        (older),
    .pick         (pick),
    .pick_fallback (pick_fallback),
    .picked_valid (picked_valid),
    .picked_fallback (picked_fallback),
    .picked       (picked),
    .picked_slot  (picked_slot)
  );

  wm_matcher #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_matcher (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .picked_valid    (picked_valid),
    .picked_fallback (picked_fallback),
    .picked          (picked),
    .picked_slot     (picked_slot),
    .slot_pc         (slot_pc),
    .slot_group      (slot_group),
    .slot_ready      (slot_ready),
    .slot_traversing (slot_traversing),
    .slot_displaced  (slot_displaced),
    .slot_swappable  (slot_swappable),
    .slot_partner    (slot_partner),
    .borrowing       (borrowing),
    .slot_source     (slot_source),
    .slot_depth      (slot_depth),
    .slot_stamp      (slot_stamp),
    .displaced_any   (displaced_any),
    .incoming        (incoming),
    .group_valid     (group_valid),
    .partner_ok      (partner_ok),
    .in_flight       (in_flight),
    .spoiled         (spoiled),
    .reserved        (reserved),
    .older           (older),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .commit_lane_hi  (commit_lane_hi),
    .cfg_swap_enable (cfg_swap_enable),
    .cfg_min_gain    (cfg_min_gain),
    .picture_valid   (picture_valid),
    .picture         (picture),
    .partner_valid   (partner_valid),
    .partner         (partner),
    .partner_spoiled (partner_spoiled),
    .same_pc         (same_pc)
  );

  logic         stack_push_valid;
  logic [5:0]   stack_push_slot;
  logic [3:0]   stack_push_depth;
  logic [127:0] stack_push_entry;
  logic         job_space;
  logic         job_valid;
  logic [5:0]   job_slot;
  logic [31:0]  job_mask;
  logic [5:0]   job_partner;
  logic [31:0]  job_xmask;
  logic [5:0]   job_source;
  logic [31:0]  job_fmask;
  logic         swap_space;
  logic         swap_valid;
  logic [5:0]   swap_a;
  logic [5:0]   swap_b;
  logic [31:0]  swap_x;
  logic         count_decision;
  logic         count_proceed;
  logic         count_swap;
  logic         count_stall;
  logic         count_split;

  wm_decide #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_decide (
    .clk                    (clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .picture_valid          (picture_valid),
    .picture                (picture),
    .partner_valid          (partner_valid),
    .partner                (partner),
    .partner_spoiled        (partner_spoiled),
    .slot_swappable         (slot_swappable),
    .partner_ok             (partner_ok),
    .in_flight              (in_flight),
    .spoiled                (spoiled),
    .slot_pc                (slot_pc),
    .commit_valid           (commit_valid),
    .commit_tag             (commit_tag),
    .commit_lane_hi         (commit_lane_hi),
    .commit_slot            (commit_slot),
    .now                    (now),
    .cfg_swap_enable        (cfg_swap_enable),
    .cfg_min_gain           (cfg_min_gain),
    .cfg_proceed_threshold  (cfg_proceed_threshold),
    .cfg_timeout            (cfg_timeout),
    .decision_valid         (decision_valid),
    .decision_fallback      (decision_fallback),
    .decision_slot          (decision_slot),
    .decision_partner       (decision_partner),
    .decision_swap          (decision_swap),
    .decision_swap_lanes    (decision_swap_lanes),
    .decision_proceed       (decision_proceed),
    .decision_proceed_lanes (decision_proceed_lanes),
    .decision_push          (decision_push),
    .decision_backoff       (decision_backoff),
    .decision_returned      (decision_returned),
    .decision_loan          (decision_loan),
    .decision_lender        (decision_lender),
    .reserved               (reserved),
    .push_valid             (stack_push_valid),
    .push_slot              (stack_push_slot),
    .push_depth             (stack_push_depth),
    .push_entry             (stack_push_entry),
    .job_space              (job_space),
    .job_valid              (job_valid),
    .job_slot               (job_slot),
    .job_mask               (job_mask),
    .job_partner            (job_partner),
    .job_xmask              (job_xmask),
    .job_source             (job_source),
    .job_fmask              (job_fmask),
    .swap_space             (swap_space),
    .swap_valid             (swap_valid),
    .swap_a                 (swap_a),
    .swap_b                 (swap_b),
    .swap_x                 (swap_x),
    .iss_valid              (iss_valid),
    .iss_ready              (iss_ready),
    .iss_wave               (iss_wave),
    .iss_pc                 (iss_pc),
    .iss_mask               (iss_mask),
    .iss_swap               (iss_swap),
    .iss_partner            (iss_partner),
    .count_decision         (count_decision),
    .count_proceed          (count_proceed),
    .count_swap             (count_swap),
    .count_stall            (count_stall),
    .count_split            (count_split)
  );

  // Arrivals and reconvergence stacks
  logic [WAVE_SLOTS-1:0] tag_busy;
  logic                  pop_ready;
  logic                  pop_loading_next;
  logic                  pop_valid;
  logic [5:0]            pop_slot;
  logic [3:0]            pop_depth;

  wm_arrival #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_arrival (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_kind         (seq_kind),
    .seq_wave         (seq_wave),
    .seq_pc           (seq_pc),
    .seq_mask         (seq_mask),
    .seq_applied      (seq_applied),
    .seq_applied_wave (seq_applied_wave),
    .group_valid      (group_valid),
    .slot_depth       (slot_depth),
    .displaced_any    (displaced_any),
    .incoming         (incoming),
    .tag_busy         (tag_busy),
    .job_valid        (job_valid),
    .job_slot         (job_slot),
    .job_mask         (job_mask),
    .job_partner      (job_partner),
    .job_xmask        (job_xmask),
    .job_source       (job_source),
    .job_fmask        (job_fmask),
    .pop_ready        (pop_ready),
    .pop_loading_next (pop_loading_next),
    .pop_valid        (pop_valid),
    .pop_slot         (pop_slot),
    .pop_depth        (pop_depth),
    .arrival_valid    (arrival_valid),
    .arrival_kind     (arrival_kind),
    .arrival_slot     (arrival_slot),
    .arrival_pc       (arrival_pc),
    .arrival_mask     (arrival_mask),
    .arrival_error    (arrival_error)
  );

  wm_reconv #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_reconv (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .push_valid       (stack_push_valid),
    .push_slot        (stack_push_slot),
    .push_depth       (stack_push_depth),
    .push_entry       (stack_push_entry),
    .pop_valid        (pop_valid),
    .pop_slot         (pop_slot),
    .pop_depth        (pop_depth),
    .pop_ready        (pop_ready),
    .pop_loading_next (pop_loading_next),
    .pop_done_valid   (pop_done_valid),
    .pop_done_slot    (pop_done_slot),
    .pop_done_pc      (pop_done_pc),
    .pop_done_counter (pop_done_counter),
    .pop_done_pending (pop_done_pending)
  );

  // Lane map and write-back
  logic [2:0]  update_pending;
  logic        update_done;
  logic        map_read_valid;
  logic [5:0]  map_read_slot;
  logic [1:0]  map_read_group;
  logic [47:0] map_home;
  logic [WAVE_SLOTS-1:0] map_busy;

  wm_lane_map #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_lane_map (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .swap_valid     (swap_valid),
    .swap_a         (swap_a),
    .swap_b         (swap_b),
    .swap_x         (swap_x),
    .swap_space     (swap_space),
    .update_pending (update_pending),
    .update_done    (update_done),
    .map_read_valid (map_read_valid),
    .map_read_slot  (map_read_slot),
    .map_read_group (map_read_group),
    .map_home       (map_home),
    .map_busy       (map_busy)
  );

  wm_writeback #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_writeback (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_slot       (job_slot),
    .job_mask       (job_mask),
    .job_partner    (job_partner),
    .job_xmask      (job_xmask),
    .job_source     (job_source),
    .job_fmask      (job_fmask),
    .job_space      (job_space),
    .swap_valid     (swap_valid),
    .update_pending (update_pending),
    .update_done    (update_done),
    .read_valid     (read_valid),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .map_read_valid (map_read_valid),
    .map_read_slot  (map_read_slot),
    .map_read_group (map_read_group),
    .map_home       (map_home),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .release_source (release_source),
    .release_mask   (release_mask),
    .tag_busy       (tag_busy),
    .map_busy       (map_busy),
    .wb_valid       (wb_valid),
    .wb_wave        (wb_wave),
    .wb_group       (wb_group),
    .wb_lane_mask   (wb_lane_mask),
    .wb_home        (wb_home),
    .wb_data        (wb_data)
  );

  // Status and AXI registers
  logic        clear_parity_error;
  logic        clear_protocol_error;
  logic        core_in_reset;
  logic        status_parity_error;
  logic        status_protocol_error;
  logic [31:0] parity_errors;
  logic [31:0] protocol_errors;
  logic [31:0] results;
  logic [31:0] decisions;
  logic [31:0] proceeds;
  logic [31:0] swaps;
  logic [31:0] stalls;
  logic [31:0] splits;

  wm_status u_status (
    .clk                   (clk),
    .rst                   (core_rst),
    .parity_error_count    (parity_error_count),
    .tag_error_count       (tag_error_count),
    .results_accepted      (results_accepted),
    .protocol_error_count  (protocol_error_count),
    .count_decision        (count_decision),
    .count_proceed         (count_proceed),
    .count_swap            (count_swap),
    .count_stall           (count_stall),
    .count_split           (count_split),
    .clear_parity_error    (clear_parity_error),
    .clear_protocol_error  (clear_protocol_error),
    .core_in_reset         (core_in_reset),
    .status_parity_error   (status_parity_error),
    .status_protocol_error (status_protocol_error),
    .parity_errors         (parity_errors),
    .protocol_errors       (protocol_errors),
    .results               (results),
    .decisions             (decisions),
    .proceeds              (proceeds),
    .swaps                 (swaps),
    .stalls                (stalls),
    .splits                (splits)
  );

  wm_axi_regs #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_axi_regs (
    .clk                   (axi_clk),
    .rst                   (axi_rst),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .cfg_swap_enable       (cfg_swap_enable),
    .cfg_min_gain          (cfg_min_gain),
    .cfg_proceed_threshold (cfg_proceed_threshold),
    .cfg_timeout           (cfg_timeout),
    .clear_parity_error    (clear_parity_error),
    .clear_protocol_error  (clear_protocol_error),
    .core_in_reset         (core_in_reset),
    .status_parity_error   (status_parity_error),
    .status_protocol_error (status_protocol_error),
    .parity_errors         (parity_errors),
    .protocol_errors       (protocol_errors),
    .results               (results),
    .decisions             (decisions),
    .proceeds              (proceeds),
    .swaps                 (swaps),
    .stalls                (stalls),
    .splits                (splits)
  );

endmodule
