// Cost-aggregation unit top

module cau_top
  import cau_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     cost_valid,
  input  logic [COST_BUS_BITS-1:0] cost_data,
  output logic                     agg_valid,
  output logic [COST_BUS_BITS-1:0] agg_data,

  input  logic                     clk_fabric,
  input  logic                     rst_fabric_n,
  input  logic                     aff_valid,
  output logic                     aff_ready,
  input  logic [63:0]              aff_data,
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic                     hmastlock,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp,

  input  logic                     tck,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  output logic                     tdo_en,
  input  logic                     trst_n,

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     scan_clk_top,
  input  logic                     scan_clk_p0,
  input  logic                     scan_clk_p1,
  input  logic                     scan_clk_p2,
  input  logic                     scan_clk_p3,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int PIXEL_BITS = 2 * LINE_BITS - 1;
  localparam int QUEUE_DEPTH = 16;
  localparam int TAG_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic                       core_clk;
  logic                       fabric_clk;
  logic [PARTITIONS-1:0]      part_clk;
  logic [PARTITIONS-1:0]      scan_clk_part;

  logic                       core_rst_n;
  logic                       fabric_rst_core_n;
  logic                       core_cross_rst_n;
  logic                       core_ready_fabric;
  logic                       fabric_cross_rst_n;

  logic                       busy;
  logic                       start;
  logic                       start_toggle;
  logic [LINE_BITS-1:0]       snapshot_length_last;
  logic [LINE_BITS-1:0]       snapshot_count_last;
  logic                       status_strobe;
  logic                       status_pass;
  logic                       status_done;
  logic                       status_line0_ready;
  logic                       status_dropped;
  logic                       status_underrun;
  logic [PIXEL_BITS-1:0]      status_underrun_count;

  logic                       fifo_valid;
  logic                       fifo_pop;
  logic [63:0]                fifo_data;

  logic                       pass_start;
  logic                       pass_active;
  logic                       pass_id;
  logic                       pass_done;
  logic [LINE_BITS-1:0]       length_last;
  logic [LINE_BITS-1:0]       count_last;
  logic [PIXEL_BITS-1:0]      underrun_count;
  logic                       line0_ready;
  logic                       affinity_done;
  logic                       beats_done;
  logic                       beats_idle;
  logic                       weights_idle;
  logic                       drop_event;
  logic                       underrun_event;
  logic                       launch;

  logic                       pixel_valid;
  logic [PIXEL_BITS-1:0]      pixel_tag;
  logic [4*AFFINITY_BITS-1:0] pixel_affinity;
  logic                       credit_ok;
  logic [1:0]                 reserve;
  logic                       normalized_valid;
  logic [PIXEL_BITS-1:0]      normalized_tag;
  logic                       normalized_at_or_after;
  logic                       normalized_after;
  logic [WEIGHT_BUS_BITS-1:0] normalized_weight;
  logic                       head_valid;
  logic [TAG_BITS-1:0]        head_tag;
  logic [WEIGHT_BUS_BITS-1:0] head_weight;
  logic                       head_pop;
  logic [PIXEL_BITS-1:0]      joined;
  logic                       join_valid;

  logic                       spine_valid;
  logic                       spine_line_start;
  logic                       spine_first_line;
  logic [WEIGHT_BUS_BITS-1:0] spine_weight;
  logic [COST_BUS_BITS-1:0]   spine_cost;
  logic [PARTITIONS-1:0]      part_valid;
  logic [COST_BUS_BITS-1:0]   part_cost;

  logic [7:0]                 mbist_ctrl;
  logic                       mbist_ctrl_toggle;
  logic [26:0]                mbist_status;
  logic                       bist_ce;
  logic                       bist_we;
  logic [7:0]                 bist_addr;
  logic                       bist_data;
  logic                       bist_clr;
  logic                       bist_en_top;
  logic [PARTITIONS-1:0]      bist_en_part;
  logic [AFF_BANKS-1:0]       bist_fail_top;
  logic [ROW_BANKS-1:0]       bist_fail_part [PARTITIONS];
  logic [SCAN_CHAINS-1:0]     scan_link [PARTITIONS + 1];

  // select the test clocks
  cau_clock_mux u_core_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk_top),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  cau_clock_mux u_fabric_clock_mux (
    .clk0    (clk_fabric),
    .clk1    (scan_clk_top),
    .sel     (test_mode),
    .clk_out (fabric_clk)
  );

  assign scan_clk_part = {scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0};

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part_clock
    cau_clock_mux u_clock_mux (
      .clk0    (clk_core),
      .clk1    (scan_clk_part[part]),
      .sel     (test_mode),
      .clk_out (part_clk[part])
    );
  end

  // synchronize the resets
  cau_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cau_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_reset_sync (
    .clk (core_clk),
    .d   (rst_fabric_n),
    .q   (fabric_rst_core_n)
  );

  // The crossing logic of the core side leaves reset once both resets are
  // released, and the fabric side follows through a synchronized copy, so
  // the fabric never talks to a core side that is still in reset.
  always_ff @(posedge core_clk) begin
    core_cross_rst_n <= core_rst_n & fabric_rst_core_n;
  end

  cau_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_ready_sync (
    .clk (fabric_clk),
    .d   (core_cross_rst_n),
    .q   (core_ready_fabric)
  );

  // Register the fabric copy to keep rst_fabric_n off the wide reset fan-out.
  // It follows rst_fabric_n one cycle late, while the register slave itself
  // uses rst_fabric_n directly.
  always_ff @(posedge fabric_clk) begin
    fabric_cross_rst_n <= rst_fabric_n & core_ready_fabric;
  end

  // decode the register interface
  cau_ahb_regs #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_ahb_regs (
    .clk                   (fabric_clk),
    .rst_n                 (rst_fabric_n),
    .cross_rst_n           (fabric_cross_rst_n),
    .test_en               (scan_en),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hrdata                (hrdata),
    .hresp                 (hresp),
    .busy                  (busy),
    .start                 (start),
    .start_toggle          (start_toggle),
    .length_last           (snapshot_length_last),
    .count_last            (snapshot_count_last),
    .status_strobe         (status_strobe),
    .status_pass           (status_pass),
    .status_done           (status_done),
    .status_line0_ready    (status_line0_ready),
    .status_dropped        (status_dropped),
    .status_underrun       (status_underrun),
    .status_underrun_count (status_underrun_count)
  );

  // bring the affinity stream into the core
  cau_aff_fifo u_aff_fifo (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_cross_rst_n),
    .ready_rst_n  (rst_fabric_n),
    .test_en      (scan_en),
    .busy         (busy),
    .start        (start),
    .length_last  (snapshot_length_last),
    .count_last   (snapshot_count_last),
    .aff_valid    (aff_valid),
    .aff_ready    (aff_ready),
    .aff_data     (aff_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_cross_rst_n),
    .read_valid   (fifo_valid),
    .read_pop     (fifo_pop),
    .read_data    (fifo_data)
  );

  // control the pass and report status
  cau_pass_ctrl #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_pass_ctrl (
    .clk                  (core_clk),
    .rst_n                (core_cross_rst_n),
    .test_en              (scan_en),
    .start_toggle         (start_toggle),
    .snapshot_length_last (snapshot_length_last),
    .snapshot_count_last  (snapshot_count_last),
    .pass_start           (pass_start),
    .pass_active          (pass_active),
    .pass_id              (pass_id),
    .length_last          (length_last),
    .count_last           (count_last),
    .beats_done           (beats_done),
    .beats_idle           (beats_idle),
    .affinity_done        (affinity_done),
    .weights_idle         (weights_idle),
    .underrun_event       (underrun_event),
    .done                 (pass_done),
    .underrun_count       (underrun_count)
  );

  cau_status_link #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_status_link (
    .core_clk              (core_clk),
    .core_rst_n            (core_cross_rst_n),
    .pass_id               (pass_id),
    .done                  (pass_done),
    .line0_ready           (line0_ready),
    .drop_event            (drop_event),
    .underrun_event        (underrun_event),
    .underrun_count        (underrun_count),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_cross_rst_n),
    .strobe                (status_strobe),
    .status_pass           (status_pass),
    .status_done           (status_done),
    .status_line0_ready    (status_line0_ready),
    .status_dropped        (status_dropped),
    .status_underrun       (status_underrun),
    .status_underrun_count (status_underrun_count)
  );

  // buffer and normalize the affinities
  cau_aff_buffer #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_aff_buffer (
    .clk            (core_clk),
    .rst_n          (core_cross_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_active    (pass_active),
    .length_last    (length_last),
    .count_last     (count_last),
    .joined         (joined),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .pixel_valid    (pixel_valid),
    .pixel_tag      (pixel_tag),
    .pixel_affinity (pixel_affinity),
    .credit_ok      (credit_ok),
    .reserve        (reserve),
    .line0_ready    (line0_ready),
    .affinity_done  (affinity_done),
    .bist_en        (bist_en_top),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clr       (bist_clr),
    .bist_fail      (bist_fail_top)
  );

  cau_normalizer #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_normalizer (
    .clk             (core_clk),
    .rst_n           (core_cross_rst_n),
    .in_valid        (pixel_valid),
    .in_tag          (pixel_tag),
    .in_affinity     (pixel_affinity),
    .joined          (joined),
    .out_valid       (normalized_valid),
    .out_tag         (normalized_tag),
    .out_at_or_after (normalized_at_or_after),
    .out_after       (normalized_after),
    .out_weight      (normalized_weight)
  );

  cau_weight_queue #(
    .DEPTH    (QUEUE_DEPTH),
    .TAG_BITS (TAG_BITS)
  ) u_weight_queue (
    .clk            (core_clk),
    .rst_n          (core_cross_rst_n),
    .test_en        (scan_en),
    .in_valid       (normalized_valid),
    .in_tag         (normalized_tag[TAG_BITS-1:0]),
    .in_at_or_after (normalized_at_or_after),
    .in_after       (normalized_after),
    .in_weight      (normalized_weight),
    .join_valid     (join_valid),
    .reserve        (reserve),
    .credit_ok      (credit_ok),
    .idle           (weights_idle),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_weight    (head_weight),
    .pop            (head_pop)
  );

  // take costs and join weights
  cau_spine #(
    .PIXEL_BITS (PIXEL_BITS),
    .TAG_BITS   (TAG_BITS)
  ) u_spine (
    .clk            (core_clk),
    .rst_n          (core_cross_rst_n),
    .test_en        (scan_en),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .pass_start     (pass_start),
    .pass_active    (pass_active),
    .length_last    (length_last),
    .count_last     (count_last),
    .weight_valid   (head_valid),
    .weight_tag     (head_tag),
    .weight         (head_weight),
    .weight_pop     (head_pop),
    .joined         (joined),
    .join_valid     (join_valid),
    .out_valid      (spine_valid),
    .out_line_start (spine_line_start),
    .out_first_line (spine_first_line),
    .out_weight     (spine_weight),
    .out_cost       (spine_cost),
    .launch         (launch),
    .beats_done     (beats_done),
    .beats_idle     (beats_idle),
    .drop_event     (drop_event),
    .underrun_event (underrun_event)
  );

  // aggregate in the partitions, chains run through them in order
  assign scan_link[0] = scan_in;

  cau_part u_part0 (
    .clk           (part_clk[0]),
    .rst_n         (core_rst_n),
    .in_valid      (spine_valid),
    .in_line_start (spine_line_start),
    .in_first_line (spine_first_line),
    .in_weight     (spine_weight),
    .in_cost       (spine_cost[0 * PART_BUS_BITS +: PART_BUS_BITS]),
    .out_valid     (part_valid[0]),
    .out_cost      (part_cost[0 * PART_BUS_BITS +: PART_BUS_BITS]),
    .bist_en       (bist_en_part[0]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (bist_fail_part[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_link[0]),
    .scan_out      (scan_link[1])
  );

  cau_part u_part1 (
    .clk           (part_clk[1]),
    .rst_n         (core_rst_n),
    .in_valid      (spine_valid),
    .in_line_start (spine_line_start),
    .in_first_line (spine_first_line),
    .in_weight     (spine_weight),
    .in_cost       (spine_cost[1 * PART_BUS_BITS +: PART_BUS_BITS]),
    .out_valid     (part_valid[1]),
    .out_cost      (part_cost[1 * PART_BUS_BITS +: PART_BUS_BITS]),
    .bist_en       (bist_en_part[1]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (bist_fail_part[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_link[1]),
    .scan_out      (scan_link[2])
  );

  cau_part u_part2 (
    .clk           (part_clk[2]),
    .rst_n         (core_rst_n),
    .in_valid      (spine_valid),
    .in_line_start (spine_line_start),
    .in_first_line (spine_first_line),
    .in_weight     (spine_weight),
    .in_cost       (spine_cost[2 * PART_BUS_BITS +: PART_BUS_BITS]),
    .out_valid     (part_valid[2]),
    .out_cost      (part_cost[2 * PART_BUS_BITS +: PART_BUS_BITS]),
    .bist_en       (bist_en_part[2]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (bist_fail_part[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_link[2]),
    .scan_out      (scan_link[3])
  );

  cau_part u_part3 (
    .clk           (part_clk[3]),
    .rst_n         (core_rst_n),
    .in_valid      (spine_valid),
    .in_line_start (spine_line_start),
    .in_first_line (spine_first_line),
    .in_weight     (spine_weight),
    .in_cost       (spine_cost[3 * PART_BUS_BITS +: PART_BUS_BITS]),
    .out_valid     (part_valid[3]),
    .out_cost      (part_cost[3 * PART_BUS_BITS +: PART_BUS_BITS]),
    .bist_en       (bist_en_part[3]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clr      (bist_clr),
    .bist_fail     (bist_fail_part[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_link[3]),
    .scan_out      (scan_link[4])
  );

  assign scan_out = scan_link[PARTITIONS];

  // gather the outputs
  cau_gather u_gather (
    .clk        (core_clk),
    .rst_n      (core_cross_rst_n),
    .test_en    (scan_en),
    .part_valid (part_valid),
    .part_cost  (part_cost),
    .agg_valid  (agg_valid),
    .agg_data   (agg_data),
    .launch     (launch)
  );

  // test the memories
  cau_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .mbist_ctrl        (mbist_ctrl),
    .mbist_ctrl_toggle (mbist_ctrl_toggle),
    .mbist_status      (mbist_status)
  );

  cau_mbist u_mbist (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .trst_n            (trst_n),
    .mbist_ctrl        (mbist_ctrl),
    .mbist_ctrl_toggle (mbist_ctrl_toggle),
    .mbist_status      (mbist_status),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clr          (bist_clr),
    .bist_en_top       (bist_en_top),
    .bist_en_part      (bist_en_part),
    .bist_fail_top     (bist_fail_top),
    .bist_fail_part0   (bist_fail_part[0]),
    .bist_fail_part1   (bist_fail_part[1]),
    .bist_fail_part2   (bist_fail_part[2]),
    .bist_fail_part3   (bist_fail_part[3])
  );

endmodule
