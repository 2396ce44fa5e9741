// Job queue in front of fewer than nine derivative operators, oldest jobs first.
module stb_job_queue #(
  parameter int OPS = 5,
  parameter int DEPTH = 10,      // job sets
  parameter int JOB_BITS = 42
) (
  input  logic                    clk,
  input  logic                    clk_run,
  input  logic                    rst_n,
  input  logic                    run,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [9*JOB_BITS-1:0]   write_jobs,
  input  logic                    write_phase,
  output logic [OPS*JOB_BITS-1:0] issue_jobs,
  output logic [3:0]              issue_first,    // job index taken by operator 0
  output logic [3:0]              issue_count,    // operators given a job
  output logic                    issue_phase     // phase of the set of job issue_first
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] next_head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] sets;
  logic [3:0] first;

  // SET STORE
  // Each entry has its own clock gate, so a set is written without enable muxes.
  logic [DEPTH-1:0][9*JOB_BITS-1:0] store;
  logic [DEPTH-1:0] store_phase;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic clk_entry;
    logic [9*JOB_BITS-1:0] entry;
    logic entry_phase;

    stb_clock_gate u_gate (
      .clk(clk),
      .enable(run & write & (tail == POINTER_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= write_jobs;
      entry_phase <= write_phase;
    end

    assign store[e] = entry;
    assign store_phase[e] = entry_phase;
  end

  // ISSUE
  // Operator m takes job first + m. Jobs past index 8 belong to the next set,
  // which exists whenever more than one set is held.
  logic [3:0] take;
  logic [4:0] reach;
  logic done;
  logic [JOB_BITS-1:0] column_job [9];
  logic [OPS*JOB_BITS-1:0] next_jobs;
  logic head_phase;

  assign next_head = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;

  always_comb begin
    if (sets >= 2) begin
      take = 4'(OPS);
    end else if ((sets == 1) && (4'(OPS) > 4'd9 - first)) begin
      take = 4'd9 - first;
    end else if (sets == 1) begin
      take = 4'(OPS);
    end else begin
      take = 4'd0;
    end
  end

  assign reach = 5'(first) + 5'(take);
  assign done = reach >= 5'd9;

  for (genvar c = 0; c < 9; c++) begin : g_column
    logic [POINTER_BITS-1:0] row;

    assign row = (4'(c) >= first) ? head : next_head;

    always_comb begin
      column_job[c] = store[0][c*JOB_BITS +: JOB_BITS];
      for (int e = 1; e < DEPTH; e++) begin
        if (row == POINTER_BITS'(e)) begin
          column_job[c] = store[e][c*JOB_BITS +: JOB_BITS];
        end
      end
    end
  end

  always_comb begin
    head_phase = store_phase[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (head == POINTER_BITS'(e)) begin
        head_phase = store_phase[e];
      end
    end
  end

  for (genvar m = 0; m < OPS; m++) begin : g_lane
    logic [4:0] index;

    assign index = 5'(first) + 5'(m);

    always_comb begin
      next_jobs[m*JOB_BITS +: JOB_BITS] = column_job[0];
      for (int c = 1; c < 9; c++) begin
        if ((index == 5'(c)) || (index == 5'(c + 9))) begin
          next_jobs[m*JOB_BITS +: JOB_BITS] = column_job[c];
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      sets <= '0;
      first <= '0;
      issue_first <= '0;
      issue_count <= '0;
    end else begin
      if (done) begin
        head <= next_head;
        first <= 4'(reach - 5'd9);
      end else begin
        first <= reach[3:0];
      end
      if (write) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      sets <= sets + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(done);
      issue_first <= first;
      issue_count <= take;
    end
  end

  always_ff @(posedge clk_run) begin
    issue_jobs <= next_jobs;
    issue_phase <= head_phase;
  end

  // CAPACITY
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from
  // random register contents.
  logic checked = 1'b0;
  always @(posedge clk_run) if (!rst_n) checked <= 1'b1;
  always_ff @(posedge clk_run) begin
    if (rst_n && checked) begin
      assert (!(write && (sets == (POINTER_BITS+1)'(DEPTH)) && !done))
        else $error("job queue overflow");
    end
  end
`endif

endmodule
