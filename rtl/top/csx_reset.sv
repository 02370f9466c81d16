// Reset synchronizers, core reset stretch and the directory clear trigger.
module csx_reset #(
  parameter int COPIES = 1,            // functional reset registers, one per unit
  parameter int READY_COPIES = 1,      // ready enable registers, one per unit with a ready
  parameter int REGIONS = 1,           // first level of the functional reset tree
  parameter logic [4*COPIES-1:0] COPY_REGION = '0   // region of copy c at [4c +: 4]
) (
  input  logic              clk_core,
  input  logic              clk_apb,           // APB clock after the scan mux
  input  logic              rst_core_n,
  input  logic              rst_apb_n,
  input  logic              test_mode,         // core-side synchronizer output
  input  logic              bist_mode,         // core-side synchronizer output
  output logic              core_reset,        // core reset without the BIST hold
  output logic [COPIES-1:0] func_reset,        // core reset or BIST hold
  output logic [READY_COPIES-1:0] ready_enable, // functional readies may be high
  output logic              valid_enable,      // functional valids may be high
  output logic              core_blocked,      // core cannot serve an APB access
  output logic              dir_clear_start,
  output logic              apb_reset
);

  localparam int STRETCH = 64;

  // CORE RESET SYNCHRONIZER
  logic core_release_early;       // second stage
  logic core_release_q;           // third stage, starts the stretch

  csx_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_release_early)
  );

  always_ff @(posedge clk_core) begin
    core_release_q <= core_release_early;
  end

  // STRETCH
  logic [6:0] stretch_q;
  logic       stretch_done;
  logic       core_reset_next;
  logic       func_reset_next;

  assign stretch_done = stretch_q == 7'(STRETCH);

  always_ff @(posedge clk_core) begin
    if (!core_release_q) begin
      stretch_q <= '0;
    end else if (!stretch_done) begin
      stretch_q <= stretch_q + 7'd1;
    end
  end

  // The reset registers take the second stage directly, so they act as the third
  // synchronizer stage at assertion. The stretch holds them after release.
  assign core_reset_next = !core_release_early || !core_release_q || !stretch_done;
  assign func_reset_next = core_reset_next || bist_mode;

  // RESET OUTPUTS
  // The functional reset is built as one register per unit, so that each copy
  // can be placed beside its unit and drives a small tree. The copies load from
  // one register per floorplan region, which stands in parallel with func_reset_q,
  // so no net crosses the whole die and the copies keep the lag of one cycle
  // behind func_reset_q. Every unit still leaves reset in the same cycle.
  logic               core_reset_q;
  logic               func_reset_q;
  logic [REGIONS-1:0] func_reset_region_q;
  logic [COPIES-1:0]  func_reset_copy_q;
  logic               core_blocked_q;

  always_ff @(posedge clk_core) begin
    core_reset_q <= core_reset_next;
    func_reset_q <= func_reset_next;
    func_reset_region_q <= {REGIONS{func_reset_next}};
    for (int c = 0; c < COPIES; c++)
      func_reset_copy_q[c] <= func_reset_region_q[COPY_REGION[4*c +: 4]];
    core_blocked_q <= func_reset_next || func_reset_q || test_mode;
  end

  assign core_reset = core_reset_q;
  assign func_reset = func_reset_copy_q;
  assign core_blocked = core_blocked_q;

  // READY AND VALID ENABLES
  // The ready enable is taken from the second synchronizer stage and registered
  // once per unit, matching the lag of the reset copies. Units load it into their
  // ready registers, so every functional ready is low one cycle before the logic
  // behind it enters reset.
  logic [READY_COPIES-1:0] ready_enable_q;

  always_ff @(posedge clk_core) begin
    ready_enable_q <= {READY_COPIES{core_release_early && !func_reset_q && !test_mode && !bist_mode}};
  end

  assign ready_enable = ready_enable_q;
  assign valid_enable = !test_mode && !bist_mode;

  // DIRECTORY CLEAR
  // The start pulse follows the fall of the reset copies, not of func_reset_q, so the
  // directory sees it in its first cycle out of reset.
  logic test_mode_q;
  logic func_reset_late_q;
  logic dir_clear_start_q;

  always_ff @(posedge clk_core) begin
    test_mode_q <= test_mode;
    func_reset_late_q <= func_reset_q;
  end

  always_ff @(posedge clk_core) begin
    dir_clear_start_q <= (func_reset_late_q && !func_reset_q) || (test_mode_q && !test_mode && !func_reset_q);
  end

  assign dir_clear_start = dir_clear_start_q;

  // APB RESET SYNCHRONIZER
  logic apb_release_early;
  logic apb_reset_q;

  csx_sync #(.WIDTH(1)) u_sync_apb_reset (
    .clk (clk_apb),
    .d   (rst_apb_n),
    .q   (apb_release_early)
  );

  always_ff @(posedge clk_apb) begin
    apb_reset_q <= !apb_release_early;
  end

  assign apb_reset = apb_reset_q;

endmodule
