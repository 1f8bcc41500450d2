// Short resets from random power-up state and the latency behind an unload.
module pia_top_case_tb;

  import pia_pkg::*;

  // CASE FILES
  // Entries as model/gen_cases.py writes them, with one more stimulus op.
  localparam int STIM_DEPTH = 1024;
  localparam int EXP_DEPTH  = 2048;

  localparam logic [7:0] OP_BEAT  = 8'h01;
  localparam logic [7:0] OP_IDLE  = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_TIMED = 8'h10;  // ATOM taken at edge k + arg
  localparam logic [7:0] OP_END   = 8'hFF;

  localparam logic [7:0] EXP_ATOM_FORCE     = 8'h01;
  localparam logic [7:0] EXP_RESIDENT_FORCE = 8'h02;
  localparam logic [7:0] EXP_BATCH_END      = 8'h03;
  localparam logic [7:0] EXP_SEGMENT_END    = 8'h04;

  localparam int RESET_EDGE = 1;  // rst_n is low from power-up
  localparam int RELEASE_EDGES = 16;
  localparam int LATENCY_LIMIT = 28;
  localparam int UNMATCHED_LATENCY_LIMIT = 14;
  localparam int QUIET_ROW_EDGES = 32;  // no other record for the timed atom's row
  localparam int QUIET_CYCLES = 300;
  localparam int DRAIN_LIMIT = 2000;
  localparam int TAIL_CYCLES = 100;
  localparam int SHOWN_ERRORS = 5;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   ingress_valid = 2'b00;
  logic [255:0] ingress_data = '0;
  logic         ingress_ready;
  logic [1:0]   egress_valid;
  logic [255:0] egress_data;
  logic         egress_ready = 1'b1;
  logic [19:0]  scan_out;

  pia_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // BENCH STATE
  // Every variable is set here, because the bench is built to start from
  // random values like the DUT's registers.
  string case_dir = "";
  string test_name = "power_up";
  int pulse = 1;

  logic [287:0] stim_mem [STIM_DEPTH];
  logic [159:0] exp_mem [EXP_DEPTH];
  int exp_ptr = 0;

  logic [151:0] row_expected [4][$];
  logic [127:0] unload_expected [$];
  logic [127:0] batch_end_expected = '0;
  bit batch_closed = 1'b0;

  int edge_count = 0;
  int errors = 0;
  int atoms_in = 0;
  int atoms_out = 0;
  int batch_ends_in = 0;
  int batch_ends_out = 0;
  int records_out = 0;
  int batch_end_edge = 0;
  int unowed_beats = 0;
  int first_unowed_edge = 0;
  int row_record_edge [4] = '{default: 0};

  logic [127:0] timed_record = '0;
  bit timed_armed = 1'b0;
  int timed_offset = 0;
  int timed_base = 0;
  int timed_in_edge = 0;
  int timed_count = 0;
  int timed_failures = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  function automatic logic [7:0] exp_ctl(input int index);
    return exp_mem[index][159:152];
  endfunction

  // EXPECTATIONS
  task automatic load_batch();
    while (exp_ctl(exp_ptr) == EXP_ATOM_FORCE) begin
      row_expected[exp_mem[exp_ptr][123:122]].push_back(exp_mem[exp_ptr][151:0]);
      exp_ptr++;
    end
    while (exp_ctl(exp_ptr) == EXP_RESIDENT_FORCE) begin
      unload_expected.push_back(exp_mem[exp_ptr][127:0]);
      exp_ptr++;
    end
    batch_closed = exp_ctl(exp_ptr) == EXP_BATCH_END;
    if (batch_closed) begin
      batch_end_expected = exp_mem[exp_ptr][127:0];
      exp_ptr++;
    end else if (exp_ctl(exp_ptr) != EXP_SEGMENT_END) begin
      error($sformatf("bad expectation entry %0d", exp_ptr));
    end
  endtask

  function automatic bit rows_empty();
    for (int row = 0; row < 4; row++)
      if (row_expected[row].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_consumed();
    return rows_empty() && unload_expected.size() == 0 && !batch_closed;
  endfunction

  function automatic bit drained();
    return atoms_in == atoms_out && batch_ends_in == batch_ends_out;
  endfunction

  // EGRESS CHECK
  task automatic check_atom_force(input logic [127:0] record);
    int row = int'(record[123:122]);
    logic [151:0] expected;
    int latency;
    int limit;
    if (row_expected[row].size() == 0) begin
      error($sformatf("ATOM_FORCE %h not expected in row %0d", record, row));
      return;
    end
    expected = row_expected[row].pop_front();
    if (record !== expected[127:0]) error($sformatf("ATOM_FORCE of row %0d is %h, expected %h", row, record, expected[127:0]));
    atoms_out++;
    if (timed_armed && record[111:96] == timed_record[111:96]) begin
      timed_armed = 1'b0;
      latency = edge_count - timed_in_edge;
      limit = expected[151:128] == '0 ? UNMATCHED_LATENCY_LIMIT : LATENCY_LIMIT;
      $display("atom of row %0d with %0d pairs taken at edge k + %0d, ATOM_FORCE at k + %0d: %0d cycles, limit %0d",
               row, expected[151:128], timed_in_edge - timed_base, edge_count - timed_base, latency, limit);
      if (latency > limit) begin
        timed_failures++;
        error($sformatf("latency %0d cycles above %0d", latency, limit));
      end
    end
  endtask

  task automatic check_record(input logic [127:0] record);
    records_out++;
    case (record[127:124])
      KIND_ATOM_FORCE: check_atom_force(record);
      KIND_RESIDENT_FORCE: begin
        if (!rows_empty() || unload_expected.size() == 0) error($sformatf("RESIDENT_FORCE %h not expected", record));
        else if (record !== unload_expected[0]) error($sformatf("RESIDENT_FORCE %h, expected %h", record, unload_expected[0]));
        if (unload_expected.size() != 0) void'(unload_expected.pop_front());
      end
      KIND_BATCH_END: begin
        if (!rows_empty() || unload_expected.size() != 0 || !batch_closed) error($sformatf("BATCH_END %h not expected", record));
        else if (record !== batch_end_expected) error($sformatf("BATCH_END %h, expected %h", record, batch_end_expected));
        batch_ends_out++;
        batch_end_edge = edge_count;
        load_batch();
      end
      default: error($sformatf("egress record of kind %0d: %h", record[127:124], record));
    endcase
  endtask

  // MONITOR
  always @(posedge clk) begin
    automatic logic         sampled_rst = rst_n;
    automatic logic         sampled_ready = ingress_ready;
    automatic logic [1:0]   sampled_ingress = ingress_valid;
    automatic logic [255:0] sampled_data = ingress_data;
    automatic logic [1:0]   sampled_egress = egress_valid;
    automatic logic [255:0] sampled_record = egress_data;
    edge_count++;

    if (edge_count > RESET_EDGE) begin
      if (edge_count < RESET_EDGE + pulse + RELEASE_EDGES - 1 && sampled_ready)
        error($sformatf("ingress_ready high %0d edges after the first reset edge", edge_count - RESET_EDGE));
      if (edge_count == RESET_EDGE + pulse + RELEASE_EDGES - 1 && !sampled_ready)
        error($sformatf("ingress_ready low at edge %0d after the reset", RELEASE_EDGES));

      if (sampled_egress == 2'b10) error("egress_valid is 2'b10");
      if (sampled_egress != 2'b00 && drained()) begin
        if (unowed_beats == 0) first_unowed_edge = edge_count;
        unowed_beats++;
        error($sformatf("egress_valid %b with no record owed, lane 0 holds %h", sampled_egress, sampled_record[127:0]));
      end else if (sampled_egress != 2'b00 && egress_ready) begin
        check_record(sampled_record[127:0]);
        if (sampled_egress[1]) check_record(sampled_record[255:128]);
      end
    end

    if (sampled_rst && sampled_ready) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (sampled_ingress[lane]) begin
          automatic logic [127:0] record = sampled_data[128 * lane +: 128];
          automatic int row = int'(record[123:122]);
          if (timed_armed && record == timed_record) begin
            timed_in_edge = edge_count;
            if (edge_count != timed_base + timed_offset)
              error($sformatf("atom taken at edge k + %0d, not k + %0d", edge_count - timed_base, timed_offset));
            if (sampled_ingress != 2'b01 || !drained() || edge_count - row_record_edge[row] <= QUIET_ROW_EDGES)
              error($sformatf("atom at k + %0d outside the latency conditions: beat %b, %0d records owed, last record for row %0d %0d edges before",
                              timed_offset, sampled_ingress, atoms_in - atoms_out + batch_ends_in - batch_ends_out,
                              row, edge_count - row_record_edge[row]));
          end
          if (record[127:124] == KIND_ATOM) atoms_in++;
          if (record[127:124] == KIND_BATCH_END) batch_ends_in++;
          if (record[127:124] == KIND_ATOM || record[127:124] == KIND_RESIDENT) row_record_edge[row] = edge_count;
          else for (int other = 0; other < 4; other++) row_record_edge[other] = edge_count;
        end
      end
    end
  end

  // DRIVE
  // Inputs change at the falling edge. ingress_ready is a register output,
  // so its value there holds for the next rising edge.
  task automatic offer(input logic [1:0] valid, input logic [255:0] data);
    ingress_valid = valid;
    ingress_data = data;
    while (!(ingress_ready && rst_n)) @(negedge clk);
    @(negedge clk);
    ingress_valid = 2'b00;
    ingress_data = '0;
  endtask

  task automatic wait_drained();
    int cycles = 0;
    while (!drained() && cycles < DRAIN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!drained()) error($sformatf("%0d ATOM_FORCE and %0d BATCH_END records missing after %0d cycles",
                                    atoms_in - atoms_out, batch_ends_in - batch_ends_out, DRAIN_LIMIT));
  endtask

  // The atom goes in lane 0 alone, offered in the cycle before edge k + offset.
  task automatic offer_timed(input int offset, input logic [127:0] record);
    wait_drained();
    timed_base = batch_end_edge;
    if (edge_count > timed_base + offset - 1) error($sformatf("edge k + %0d already passed", offset));
    while (edge_count < timed_base + offset - 1) @(negedge clk);
    timed_record = record;
    timed_offset = offset;
    timed_armed = 1'b1;
    timed_count++;
    offer(2'b01, {128'd0, record});
  endtask

  task automatic run_program();
    for (int index = 0; index < STIM_DEPTH; index++) begin
      logic [287:0] entry = stim_mem[index];
      case (entry[287:280])
        OP_BEAT: offer(entry[257:256], entry[255:0]);
        OP_IDLE: repeat (int'(entry[279:256])) @(negedge clk);
        OP_DRAIN: wait_drained();
        OP_TIMED: offer_timed(int'(entry[279:256]), entry[127:0]);
        OP_END: return;
        default: begin
          error($sformatf("bad stimulus entry %0d", index));
          return;
        end
      endcase
    end
  endtask

  // SEQUENCE
  task automatic run_test();
    load_batch();

    // Reset pulse from the first edge
    repeat (pulse) @(negedge clk);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (unowed_beats > 0)
      $display("%0d egress beats offered after the reset with no record owed, the first at edge %0d, %0d edges after the reset edge",
               unowed_beats, first_unowed_edge, first_unowed_edge - RESET_EDGE);

    // Workload
    run_program();
    wait_drained();
    repeat (TAIL_CYCLES) @(negedge clk);
    if (!all_consumed() || exp_ctl(exp_ptr) != EXP_SEGMENT_END) error("expected records outstanding at the end");
    if (timed_armed) error("timed atom never returned");

    $display("%s, reset pulse %0d: %0d egress records checked, %0d timed atoms (%0d late), %0d errors",
             test_name, pulse, records_out, timed_count, timed_failures, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
  endtask

  initial begin
    for (int index = 0; index < STIM_DEPTH; index++) stim_mem[index] = '0;
    for (int index = 0; index < EXP_DEPTH; index++) exp_mem[index] = '0;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pulse=%d", pulse));
    $readmemh({case_dir, "/", test_name, ".stim"}, stim_mem);
    $readmemh({case_dir, "/", test_name, ".exp"}, exp_mem);
    if (stim_mem[0][287:280] == 8'h00 || exp_ctl(0) == 8'h00) begin
      $display("ERROR: no case files %s/%s", case_dir, test_name);
      $display("FAIL");
    end else begin
      run_test();
    end
    $finish;
  end

  initial begin
    #500000;
    $display("ERROR: timeout");
    $display("FAIL");
    $finish;
  end

endmodule
