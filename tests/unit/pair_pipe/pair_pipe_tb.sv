// Pair pipeline testbench driven by generated vectors.
`timescale 1ns / 1ps

module pair_pipe_tb;

  localparam int LATENCY = 9;
  localparam int MAX_VECTORS = 1 << 16;
  localparam int MAX_CONFIGS = 256;

  // VECTOR LAYOUT
  // {end, config, gap, slot, first, last, in_range, atom x y z, atom charge,
  //  resident x y z, resident charge, fx, fy, fz}
  logic [319:0]  vectors [MAX_VECTORS];
  logic [1087:0] configs [MAX_CONFIGS];

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          issue_valid = 1'b0;
  logic [2:0]    issue_slot = '0;
  logic          issue_first = 1'b0;
  logic          issue_last = 1'b0;
  logic [23:0]   atom_x = '0;
  logic [23:0]   atom_y = '0;
  logic [23:0]   atom_z = '0;
  logic [15:0]   atom_charge = '0;
  logic [23:0]   res_x = '0;
  logic [23:0]   res_y = '0;
  logic [23:0]   res_z = '0;
  logic [15:0]   res_charge = '0;
  logic [47:0]   cutoff_sq = '0;
  logic [5:0]    table_shift = '0;
  logic [4:0]    charge_shift = '0;
  logic [1023:0] table_words = '0;
  logic          force_valid;
  logic [2:0]    force_slot;
  logic          force_first;
  logic          force_last;
  logic [31:0]   force_x;
  logic [31:0]   force_y;
  logic [31:0]   force_z;
  logic          busy;

  pia_pair_pipe #(.SLOT_BITS(3)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .atom_x(atom_x),
    .atom_y(atom_y),
    .atom_z(atom_z),
    .atom_charge(atom_charge),
    .res_x(res_x),
    .res_y(res_y),
    .res_z(res_z),
    .res_charge(res_charge),
    .cutoff_sq(cutoff_sq),
    .table_shift(table_shift),
    .charge_shift(charge_shift),
    .table_words(table_words),
    .force_valid(force_valid),
    .force_slot(force_slot),
    .force_first(force_first),
    .force_last(force_last),
    .force_x(force_x),
    .force_y(force_y),
    .force_z(force_z),
    .busy(busy)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // PENDING PAIRS
  int pending_vector [MAX_VECTORS];
  int pending_cycle [MAX_VECTORS];
  int head = 0;
  int tail = 0;
  int passed = 0;
  int failed = 0;
  int in_range = 0;
  int messages = 0;

  function automatic void fail(string text);
    failed++;
    if (messages < 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
    messages++;
  endfunction

  // Runs at every falling edge, before the stimulus changes.
  task automatic check();
    logic [319:0] v;

    if (busy !== (head != tail)) begin
      fail($sformatf("busy %b with %0d pairs in flight", busy, tail - head));
    end
    if (force_valid === 1'b1) begin
      if (head == tail) begin
        fail("force_valid without a pair in flight");
      end else begin
        v = vectors[pending_vector[head]];
        if (cycle != pending_cycle[head] + LATENCY) begin
          fail($sformatf("vector %0d left after %0d cycles", pending_vector[head],
                         cycle - pending_cycle[head]));
        end else if ({force_slot, force_first, force_last} !== {v[290:288], v[284], v[280]}) begin
          fail($sformatf("vector %0d control %h %b %b", pending_vector[head], force_slot,
                         force_first, force_last));
        end else if ({force_x, force_y, force_z} !== v[95:0]) begin
          fail($sformatf("vector %0d force %h %h %h, expected %h %h %h", pending_vector[head],
                         force_x, force_y, force_z, v[95:64], v[63:32], v[31:0]));
        end else begin
          passed++;
        end
        head++;
      end
    end else if (force_valid !== 1'b0) begin
      fail($sformatf("force_valid is %b", force_valid));
    end else if (head != tail && cycle >= pending_cycle[head] + LATENCY) begin
      fail($sformatf("vector %0d missing", pending_vector[head]));
      head++;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    check();
  endtask

  task automatic drive(input int index);
    logic [319:0] v;

    v = vectors[index];
    issue_valid = 1'b1;
    issue_slot = v[290:288];
    issue_first = v[284];
    issue_last = v[280];
    {atom_x, atom_y, atom_z, atom_charge} = v[271:184];
    {res_x, res_y, res_z, res_charge} = v[183:96];
    pending_vector[tail] = index;
    pending_cycle[tail] = cycle;
    tail++;
  endtask

  // STIMULUS
  initial begin
    string directory;
    int loaded;
    int index;
    logic [319:0] v;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/pipe";
    end
    $readmemh({directory, "/vectors.hex"}, vectors);
    $readmemh({directory, "/configs.hex"}, configs);

    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    loaded = -1;
    index = 0;
    v = vectors[0];
    while (v[319:312] == 8'h00) begin
      // Configuration changes only once the pipeline has drained.
      if (int'(v[311:304]) != loaded) begin
        issue_valid = 1'b0;
        while (head != tail) begin
          tick();
        end
        loaded = int'(v[311:304]);
        cutoff_sq = configs[loaded][1087:1040];
        table_shift = configs[loaded][1037:1032];
        charge_shift = configs[loaded][1028:1024];
        table_words = configs[loaded][1023:0];
        tick();
      end
      repeat (int'(v[303:296])) begin
        issue_valid = 1'b0;
        tick();
      end
      drive(index);
      in_range += int'(v[272]);
      tick();
      index++;
      v = vectors[index];
    end
    issue_valid = 1'b0;
    repeat (LATENCY + 3) tick();

    // A reset drops every pair in flight.
    for (int i = 0; i < 5; i++) begin
      drive(i);
      tick();
    end
    issue_valid = 1'b0;
    rst_n = 1'b0;
    head = tail;
    tick();
    rst_n = 1'b1;
    repeat (LATENCY + 3) tick();

    if (head != tail) begin
      fail($sformatf("%0d pairs never left", tail - head));
    end
    if (index == 0) begin
      fail("no vectors read");
    end
    $display("pair_pipe: %0d vectors, %0d in range", index, in_range);
    $display("pair_pipe: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
