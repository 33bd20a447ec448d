module alaotra_btb
  import btb_pkg::*;
#(
  parameter int UB_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  // fetch
  input  logic        fetch_valid,
  input  logic [47:0] fetch_addr,
  input  logic [63:0] fetch_history,
  // prediction
  output logic        pred_valid,
  output logic [1:0]  pred_lookup,
  output logic [1:0]  pred_hit,
  output logic [3:0]  pred_offset0,
  output logic [3:0]  pred_offset1,
  output logic [2:0]  pred_type0,
  output logic [2:0]  pred_type1,
  output logic [47:0] pred_target0,
  output logic [47:0] pred_target1,
  output logic [1:0]  pred_way0,
  output logic [1:0]  pred_way1,
  output logic        pred_ota_lookup,
  output logic        pred_ota_hit,
  output logic [1:0]  pred_ota_way,
  output logic        pred_ota_slot,
  // training
  input  logic        train_valid,
  output logic        train_ready,
  input  logic [47:0] train_pc,
  input  logic [47:0] train_target,
  input  logic [2:0]  train_type,
  input  logic        train_taken,
  input  logic [63:0] train_history,
  input  logic        train_slot,
  input  logic        train_hit,
  input  logic [1:0]  train_way,
  input  logic        train_ota_hit,
  input  logic [1:0]  train_ota_way,
  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  // scan, stitched by the flow
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                          core_reset_q;

  logic                          l1_valid;
  logic                          l1_bank0;
  logic [7:0]                    l1_even_set;
  logic [7:0]                    l1_odd_set;
  logic                          l1_ota_bank;
  logic [7:0]                    l1_ota_set;
  logic                          l2_bank0;
  logic [1:0][11:0]              l2_bank_tag;
  logic [1:0][3:0]               l2_bank_offset;
  logic                          l2_ota_bank;
  logic [11:0]                   l2_ota_tag;

  logic                          flush_write;
  logic [7:0]                    flush_set;
  logic                          blank;
  logic                          idle;
  logic                          init_busy;
  logic                          flush_busy;

  logic                          btb_probe_request;
  logic                          btb_probe_bank;
  logic [7:0]                    btb_probe_set;
  logic                          btb_probe_aged;
  logic                          btb_probe_grant;
  logic                          ota_probe_request;
  logic                          ota_probe_bank;
  logic [7:0]                    ota_probe_set;
  logic                          ota_probe_aged;
  logic                          ota_probe_same_set;
  logic                          ota_probe_grant;

  logic [TARGETS-1:0]            drain_request;
  logic [TARGETS-1:0]            drain_grant;
  logic [TARGETS-1:0][7:0]       drain_set;
  logic [TARGETS-1:0][1:0]       drain_way;
  logic [TARGETS-1:0][63:0]      drain_data;

  logic [TARGETS-1:0][7:0]       bank_set;
  logic [TARGETS-1:0][7:0]       lookup_set;
  logic [TARGETS-1:0][7:0]       probe_set;
  logic [TARGETS-1:0]            probe_read;
  logic [TARGETS-1:0][63:0]      bank_wdata;
  logic [MACROS-1:0]             macro_ce;
  logic [MACROS-1:0]             macro_we;
  logic [MACROS-1:0][63:0]       macro_rdata;

  logic                          l2_valid;
  logic                          l2_blank;
  logic [1:0]                    l2_lookup;
  logic                          l2_ota_lookup;
  logic [1:0]                    l2_btb_probe;

  logic [UB_DEPTH-1:0]           entry_valid;
  logic [UB_DEPTH-1:0][3:0]      entry_macro;
  logic [UB_DEPTH-1:0][7:0]      entry_set;
  logic [UB_DEPTH-1:0][63:0]     entry_data;
  logic                          free_two;
  logic                          free_four;
  logic [MACROS-1:0]             forward_hit;
  logic [MACROS-1:0][63:0]       forward_data;

  logic                          push_cycle;
  logic                          push_btb_valid;
  logic                          push_btb_bank;
  logic [3:0]                    push_btb_way;
  logic [7:0]                    push_btb_set;
  logic [63:0]                   push_btb_data;
  logic                          push_ota_valid;
  logic                          push_ota_bank;
  logic [3:0]                    push_ota_way;
  logic [7:0]                    push_ota_set;
  logic [63:0]                   push_ota_data;

  logic [11:0]                   btb_probe_tag;
  logic [3:0]                    btb_probe_offset;
  logic [34:0]                   btb_probe_target;
  logic                          ota_probe_bank_l2;
  logic [11:0]                   ota_probe_tag;
  logic [1:0]                    age_way_held;
  logic [1:0]                    age_way_moved;
  logic                          age_moved;

  logic [1:0]                    bank_hit;
  logic [1:0][3:0]               bank_way_select;
  btb_fields_t [1:0]             bank_fields;
  probe_way_t [1:0][3:0]         bank_probe_ways;
  logic [1:0][3:0]               bank_parity_ok;
  logic [2:0][4:0]               read_region;
  logic [2:0][11:0]              read_upper;

  logic                          ota_hit;
  logic [3:0]                    ota_way_select;
  logic [4:0]                    ota_region;
  logic [34:0]                   ota_target;
  logic [3:0]                    ota_parity_ok;
  logic [3:0]                    ota_probe_usable;
  logic [3:0]                    ota_probe_useful;
  logic [3:0]                    ota_probe_match;
  logic [63:0]                   ota_age_word;

  logic [11:0]                   region_match_upper;
  logic                          region_held_hit;
  logic [4:0]                    region_held;
  logic                          region_written_same;
  logic                          region_written_lost;
  logic [4:0]                    region_written;
  logic [4:0]                    region_free;
  logic                          region_allocate;
  logic [11:0]                   region_allocate_upper;

  logic                          core_btb_enable;
  logic                          core_ota_enable;
  logic                          core_flush_start;
  logic                          core_bist_start;
  logic                          core_inject_enable;
  logic [3:0]                    core_inject_macro;

  logic                          bist_select;
  logic                          bist_ce;
  logic                          bist_we;
  logic [7:0]                    bist_addr;
  logic                          bist_invert;
  logic                          bist_checkerboard;
  logic                          bist_check;
  logic                          bist_clear;
  logic [MACROS-1:0]             bist_inject;
  logic [MACROS-1:0]             collar_fail;
  logic                          bist_busy;
  logic                          bist_run_end;
  logic                          bist_pin_start;
  logic [MACROS-1:0]             bist_fail_bits;

  // core reset, registered once at the port
  always_ff @(posedge clk) begin
    core_reset_q <= ~rst_n;
  end

  btb_index u_index (
    .clk          (clk),
    .rst_n        (rst_n),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_history(fetch_history),
    .l1_valid     (l1_valid),
    .l1_bank0     (l1_bank0),
    .l1_even_set  (l1_even_set),
    .l1_odd_set   (l1_odd_set),
    .l1_ota_bank  (l1_ota_bank),
    .l1_ota_set   (l1_ota_set),
    .l2_bank0     (l2_bank0),
    .l2_bank_tag   (l2_bank_tag),
    .l2_bank_offset(l2_bank_offset),
    .l2_ota_bank  (l2_ota_bank),
    .l2_ota_tag   (l2_ota_tag)
  );

  btb_bank_arbiter u_arbiter (
    .clk              (clk),
    .rst              (core_reset_q),
    .blank            (blank),
    .flush_write      (flush_write),
    .flush_set        (flush_set),
    .l1_valid         (l1_valid),
    .l1_bank0         (l1_bank0),
    .l1_even_set      (l1_even_set),
    .l1_odd_set       (l1_odd_set),
    .l1_ota_bank      (l1_ota_bank),
    .l1_ota_set       (l1_ota_set),
    .btb_probe_request(btb_probe_request),
    .btb_probe_bank   (btb_probe_bank),
    .btb_probe_set    (btb_probe_set),
    .btb_probe_aged   (btb_probe_aged),
    .btb_probe_grant  (btb_probe_grant),
    .ota_probe_request(ota_probe_request),
    .ota_probe_bank   (ota_probe_bank),
    .ota_probe_set    (ota_probe_set),
    .ota_probe_aged   (ota_probe_aged),
    .ota_probe_same_set(ota_probe_same_set),
    .ota_probe_grant  (ota_probe_grant),
    .drain_request    (drain_request),
    .drain_set        (drain_set),
    .drain_way        (drain_way),
    .drain_data       (drain_data),
    .drain_grant      (drain_grant),
    .bank_set         (bank_set),
    .lookup_set       (lookup_set),
    .probe_set        (probe_set),
    .probe_read       (probe_read),
    .bank_wdata       (bank_wdata),
    .macro_ce         (macro_ce),
    .macro_we         (macro_we),
    .l2_valid         (l2_valid),
    .l2_blank         (l2_blank),
    .l2_lookup        (l2_lookup),
    .l2_ota_lookup    (l2_ota_lookup),
    .l2_btb_probe     (l2_btb_probe)
  );

  btb_update_buffer #(
    .DEPTH(UB_DEPTH)
  ) u_ub (
    .clk           (clk),
    .rst           (core_reset_q),
    .clear         (blank),
    .test_mode     (test_mode),
    .push_cycle    (push_cycle),
    .push_btb_valid(push_btb_valid),
    .push_btb_bank (push_btb_bank),
    .push_btb_way  (push_btb_way),
    .push_btb_set  (push_btb_set),
    .push_btb_data (push_btb_data),
    .push_ota_valid(push_ota_valid),
    .push_ota_bank (push_ota_bank),
    .push_ota_way  (push_ota_way),
    .push_ota_set  (push_ota_set),
    .push_ota_data (push_ota_data),
    .drain_request (drain_request),
    .drain_grant   (drain_grant),
    .drain_set     (drain_set),
    .drain_way     (drain_way),
    .drain_data    (drain_data),
    .entry_valid   (entry_valid),
    .entry_macro   (entry_macro),
    .entry_set     (entry_set),
    .entry_data    (entry_data),
    .free_two      (free_two),
    .free_four     (free_four)
  );

  btb_forward #(
    .DEPTH(UB_DEPTH)
  ) u_forward (
    .clk         (clk),
    .entry_valid (entry_valid),
    .entry_macro (entry_macro),
    .entry_set   (entry_set),
    .entry_data  (entry_data),
    .lookup_set  (lookup_set),
    .probe_set   (probe_set),
    .probe_read  (probe_read),
    .forward_hit (forward_hit),
    .forward_data(forward_data)
  );

  // arrays: macro a * 8 + b * 4 + w
  for (genvar a = 0; a < 2; a++) begin : g_array
    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar w = 0; w < 4; w++) begin : g_way
        mbist_collar u_collar (
          .clk              (clk),
          .rst              (core_reset_q),
          .func_ce          (macro_ce[a * 8 + b * 4 + w]),
          .func_we          (macro_we[a * 8 + b * 4 + w]),
          .func_addr        (bank_set[a * 2 + b]),
          .func_wdata       (bank_wdata[a * 2 + b]),
          .rdata            (macro_rdata[a * 8 + b * 4 + w]),
          .bist_select      (bist_select),
          .bist_ce          (bist_ce),
          .bist_we          (bist_we),
          .bist_addr        (bist_addr),
          .bist_invert      (bist_invert),
          .bist_checkerboard(bist_checkerboard),
          .bist_check       (bist_check),
          .bist_clear       (bist_clear),
          .bist_inject      (bist_inject[a * 8 + b * 4 + w]),
          .bist_fail        (collar_fail[a * 8 + b * 4 + w])
        );
      end
    end
  end

  btb_compare u_cmp_even (
    .clk          (clk),
    .rdata        (macro_rdata[3:0]),
    .forward_hit  (forward_hit[3:0]),
    .forward_data (forward_data[3:0]),
    .lookup_tag   (l2_bank_tag[0]),
    .lookup_offset(l2_bank_offset[0]),
    .probe        (l2_btb_probe[0]),
    .probe_tag    (btb_probe_tag),
    .probe_offset (btb_probe_offset),
    .probe_target (btb_probe_target),
    .hit          (bank_hit[0]),
    .way_select   (bank_way_select[0]),
    .fields       (bank_fields[0]),
    .way_parity_ok(bank_parity_ok[0]),
    .probe_ways   (bank_probe_ways[0])
  );

  btb_compare u_cmp_odd (
    .clk          (clk),
    .rdata        (macro_rdata[7:4]),
    .forward_hit  (forward_hit[7:4]),
    .forward_data (forward_data[7:4]),
    .lookup_tag   (l2_bank_tag[1]),
    .lookup_offset(l2_bank_offset[1]),
    .probe        (l2_btb_probe[1]),
    .probe_tag    (btb_probe_tag),
    .probe_offset (btb_probe_offset),
    .probe_target (btb_probe_target),
    .hit          (bank_hit[1]),
    .way_select   (bank_way_select[1]),
    .fields       (bank_fields[1]),
    .way_parity_ok(bank_parity_ok[1]),
    .probe_ways   (bank_probe_ways[1])
  );

  ota_compare u_ota_cmp (
    .clk          (clk),
    .rdata        (macro_rdata[15:8]),
    .forward_hit  (forward_hit[15:8]),
    .forward_data (forward_data[15:8]),
    .l2_ota_bank  (l2_ota_bank),
    .l2_ota_tag   (l2_ota_tag),
    .probe_bank   (ota_probe_bank_l2),
    .probe_tag    (ota_probe_tag),
    .age_way_held (age_way_held),
    .age_way_moved(age_way_moved),
    .age_moved    (age_moved),
    .hit          (ota_hit),
    .way_select   (ota_way_select),
    .region       (ota_region),
    .target       (ota_target),
    .way_parity_ok(ota_parity_ok),
    .probe_usable (ota_probe_usable),
    .probe_useful (ota_probe_useful),
    .probe_match  (ota_probe_match),
    .age_word     (ota_age_word)
  );

  assign read_region[0] = bank_fields[0].region;
  assign read_region[1] = bank_fields[1].region;
  assign read_region[2] = ota_region;

  btb_region_table u_region (
    .clk         (clk),
    .rst         (core_reset_q),
    .clear       (blank),
    .read_region (read_region),
    .read_upper  (read_upper),
    .match_upper    (region_match_upper),
    .held_hit       (region_held_hit),
    .held_region    (region_held),
    .written_same   (region_written_same),
    .written_lost   (region_written_lost),
    .written_region (region_written),
    .allocate_region(region_free),
    .allocate       (region_allocate),
    .allocate_upper (region_allocate_upper)
  );

  btb_predict u_predict (
    .clk            (clk),
    .rst            (core_reset_q),
    .btb_enable     (core_btb_enable),
    .ota_enable     (core_ota_enable),
    .l2_valid       (l2_valid),
    .l2_blank       (l2_blank),
    .l2_lookup      (l2_lookup),
    .l2_ota_lookup  (l2_ota_lookup),
    .l2_bank0       (l2_bank0),
    .bank_hit       (bank_hit),
    .bank_way_select(bank_way_select),
    .bank_fields    (bank_fields),
    .bank_parity_ok (bank_parity_ok),
    .bank_upper     (read_upper[1:0]),
    .ota_hit        (ota_hit),
    .ota_way_select (ota_way_select),
    .ota_target     (ota_target),
    .ota_parity_ok  (ota_parity_ok),
    .ota_upper      (read_upper[2]),
    .pred_valid     (pred_valid),
    .pred_lookup    (pred_lookup),
    .pred_hit       (pred_hit),
    .pred_offset0   (pred_offset0),
    .pred_offset1   (pred_offset1),
    .pred_type0     (pred_type0),
    .pred_type1     (pred_type1),
    .pred_target0   (pred_target0),
    .pred_target1   (pred_target1),
    .pred_way0      (pred_way0),
    .pred_way1      (pred_way1),
    .pred_ota_lookup(pred_ota_lookup),
    .pred_ota_hit   (pred_ota_hit),
    .pred_ota_way   (pred_ota_way),
    .pred_ota_slot  (pred_ota_slot)
  );

  btb_trainer u_trainer (
    .clk              (clk),
    .rst              (core_reset_q),
    .blank            (blank),
    .idle             (idle),
    .test_mode        (test_mode),
    .train_valid      (train_valid),
    .train_ready      (train_ready),
    .train_pc         (train_pc),
    .train_target     (train_target),
    .train_type       (train_type),
    .train_taken      (train_taken),
    .train_history    (train_history),
    .train_slot       (train_slot),
    .train_ota_hit    (train_ota_hit),
    .train_ota_way    (train_ota_way),
    .free_two         (free_two),
    .free_four        (free_four),
    .l1_ota_set       (l1_ota_set),
    .btb_probe_request(btb_probe_request),
    .btb_probe_bank   (btb_probe_bank),
    .btb_probe_set    (btb_probe_set),
    .btb_probe_aged   (btb_probe_aged),
    .btb_probe_grant  (btb_probe_grant),
    .ota_probe_request(ota_probe_request),
    .ota_probe_bank   (ota_probe_bank),
    .ota_probe_set    (ota_probe_set),
    .ota_probe_aged   (ota_probe_aged),
    .ota_probe_same_set(ota_probe_same_set),
    .ota_probe_grant  (ota_probe_grant),
    .btb_probe_tag    (btb_probe_tag),
    .btb_probe_offset (btb_probe_offset),
    .btb_probe_target (btb_probe_target),
    .ota_probe_bank_l2(ota_probe_bank_l2),
    .ota_probe_tag    (ota_probe_tag),
    .age_way_held     (age_way_held),
    .age_way_moved    (age_way_moved),
    .age_moved        (age_moved),
    .bank_probe_ways  (bank_probe_ways),
    .ota_probe_usable (ota_probe_usable),
    .ota_probe_useful (ota_probe_useful),
    .ota_probe_match  (ota_probe_match),
    .ota_age_word     (ota_age_word),
    .region_match_upper   (region_match_upper),
    .region_held_hit      (region_held_hit),
    .region_held          (region_held),
    .region_written_same  (region_written_same),
    .region_written_lost  (region_written_lost),
    .region_written       (region_written),
    .region_free          (region_free),
    .region_allocate      (region_allocate),
    .region_allocate_upper(region_allocate_upper),
    .push_cycle       (push_cycle),
    .push_btb_valid   (push_btb_valid),
    .push_btb_bank    (push_btb_bank),
    .push_btb_way     (push_btb_way),
    .push_btb_set     (push_btb_set),
    .push_btb_data    (push_btb_data),
    .push_ota_valid   (push_ota_valid),
    .push_ota_bank    (push_ota_bank),
    .push_ota_way     (push_ota_way),
    .push_ota_set     (push_ota_set),
    .push_ota_data    (push_ota_data)
  );

  btb_flush u_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst         (core_reset_q),
    .flush_start (core_flush_start),
    .bist_busy   (bist_busy),
    .bist_run_end(bist_run_end),
    .flush_write (flush_write),
    .flush_set   (flush_set),
    .blank       (blank),
    .idle        (idle),
    .init_busy   (init_busy),
    .flush_busy  (flush_busy)
  );

  mbist_controller u_mbist (
    .clk              (clk),
    .rst              (core_reset_q),
    .start_command    (core_bist_start),
    .start_pin        (bist_start),
    .inject_enable    (core_inject_enable),
    .inject_macro     (core_inject_macro),
    .core_busy        (blank),
    .command_pending  (core_flush_start | core_bist_start),
    .pin_start        (bist_pin_start),
    .bist_select      (bist_select),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_inject      (bist_inject),
    .collar_fail      (collar_fail),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail_any         (bist_fail),
    .fail             (bist_fail_bits),
    .run_end          (bist_run_end)
  );

  btb_ahb_slave u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk               (clk),
    .core_reset        (core_reset_q),
    .core_btb_enable   (core_btb_enable),
    .core_ota_enable   (core_ota_enable),
    .core_flush_start  (core_flush_start),
    .core_bist_start   (core_bist_start),
    .core_inject_enable(core_inject_enable),
    .core_inject_macro (core_inject_macro),
    .core_busy         (blank),
    .core_pin_start    (bist_pin_start),
    .core_init_busy    (init_busy),
    .core_flush_busy   (flush_busy),
    .core_bist_busy    (bist_busy),
    .core_bist_done    (bist_done),
    .core_bist_fail_any(bist_fail),
    .core_bist_fail    (bist_fail_bits)
  );

  assign scan_out = '0;

endmodule
