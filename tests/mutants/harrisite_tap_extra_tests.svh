// Further tests of harrisite_tap_tb, dispatched ahead of the main list

task run_extra_test();
  case (test_name)
    "read_after_core_reset": test_read_after_core_reset();
    "rx_reset_at_decision": test_rx_reset_at_decision();
    default: run_test();
  endcase
endtask

// Reads since the last core reset, whose count sets the read toggle
int reads_since_reset = 0;

task counted_read(bit [11:0] address, bit [31:0] expected, string what);
  reg_expect(address, expected, what);
  reads_since_reset++;
endtask

// Reads of known registers, each checked for its value, its order and its count
task read_sequence(string where, int offset_value, real accept_by);
  bit [31:0] id_value, offset_reset, mask;
  int responses_before = read_responses;
  longint accepts_before = axi_read_edge;
  void'(reg_access(12'h000, id_value, mask));
  void'(reg_access(12'h008, offset_reset, mask));

  counted_read(12'h000, id_value, {" (ID, first read ", where, ")"});
  if (accepts_before == axi_read_edge) fail($sformatf("%s: first read never accepted", where));
  else if (axi_read_time > accept_by)
    fail($sformatf("%s: first read accepted %0.1f ns late", where, axi_read_time - accept_by));
  counted_read(12'h008, offset_reset, {" (FILTER_OFFSET at its reset value ", where, ")"});
  counted_read(12'h004, 0, {" (CONTROL at its reset value ", where, ")"});
  counted_read(12'h020, 8, {" (GAP0 at its reset value ", where, ")"});
  reg_write(12'h008, offset_value);
  counted_read(12'h008, offset_value, {" (FILTER_OFFSET written ", where, ")"});
  counted_read(12'h000, id_value, {" (ID, last read ", where, ")"});

  axi_cycles(8);
  if (read_responses - responses_before != 6)
    fail($sformatf("%s: %0d read responses for 6 reads", where, read_responses - responses_before));
endtask

// Enough reads to leave the read toggle at the given value
task reads_before_reset(bit toggle, int offset_value);
  bit [31:0] id_value, mask;
  void'(reg_access(12'h000, id_value, mask));
  reg_write(12'h008, offset_value);
  counted_read(12'h008, offset_value, " (FILTER_OFFSET before the reset)");
  while (reads_since_reset % 2 != toggle) counted_read(12'h000, id_value, " (ID before the reset)");
endtask

// read after a core reset with the read toggle high or low, and with a read cut by the reset
task test_read_after_core_reset();
  real accept_limit = 16.0 * 2.0 * period_ns + 1.0;
  watchdog_ns = 300000.0;
  reset_pin(0, RESET_NS);
  reads_since_reset = 0;
  read_sequence("after the first core reset", 32'h0F0, $realtime + accept_limit);

  for (int round = 0; round < 12; round++) begin
    bit toggle = (round / 3) % 2;
    int offset_value = 32'h100 + round;
    string where;
    reads_before_reset(toggle, offset_value);
    axi_cycles(random.below(4));

    case (round % 3)
      0: begin
        where = $sformatf("after a core reset with the read toggle at %0d", toggle);
        reset_pin(0, RESET_NS);
        reads_since_reset = 0;
      end
      1: begin
        where = $sformatf("after all three resets with the read toggle at %0d", toggle);
        reset_group(1, 1, 1, RESET_NS, 0.37 * real'(round));
        reads_since_reset = 0;
      end
      default: begin
        where = $sformatf("after a core reset during a read, the read toggle at %0d", toggle);
        read_cut_by_core_reset(round, offset_value);
        reads_since_reset = (axi_read_time > core_reset_fall) ? 1 : 0;
      end
    endcase
    read_sequence(where, offset_value + 32'h10, $realtime + accept_limit);
  end

  set_enables(8'hFF);
  wait_settings();
  for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, 64));
  settle("read after core reset");
endtask

// A read accepted before the core reset is answered SLVERR with zero, unless its response was already valid
task read_cut_by_core_reset(int k, int offset_value);
  bit [1:0] write_response, read_response;
  bit [31:0] read_data;
  longint edge_before = axi_read_edge;
  fork
    axi_raw(0, 12'h000, 0, 4'h0, 1, 12'h008, write_response, read_response, read_data);
    begin
      axi_cycles(2);
      core_cycles(k % 5);
      #(period_ns * 0.3);
      reset_pin(0, RESET_NS);
    end
  join

  if (axi_read_edge == edge_before) begin
    fail($sformatf("read cut by core reset, phase %0d: never accepted", k));
  end else if (axi_read_time < core_reset_fall) begin
    bit answered = axi_read_response_time < core_reset_fall || rvalid_at_core_reset;
    if (answered && (read_response !== 2'b00 || read_data !== offset_value))
      fail($sformatf("read cut by core reset, phase %0d: valid before the reset, answered %02b with %08h", k,
                     read_response, read_data));
    if (!answered && (read_response !== 2'b10 || read_data !== 0))
      fail($sformatf("read cut by core reset, phase %0d: answered %02b with %08h, expected SLVERR with 0", k,
                     read_response, read_data));
  end else if (read_response !== 2'b00 || read_data !== 32'd12) begin
    fail($sformatf("read cut by core reset, phase %0d: accepted after the reset, answered %02b with %08h", k,
                   read_response, read_data));
  end
endtask

// rx reset between the trailers of frames ending together on every stream and their filter decisions
task test_rx_reset_at_decision();
  int offset;
  watchdog_ns = 2500000.0;
  set_enables(8'hFF);
  reg_write(12'h008, 20);
  set_rule(1, 64'h0000_0000_0000_0042, 64'h0000_0000_0000_00FF, 1);
  set_rule(0, 64'h0, 64'h0, 1);
  check_rule_enabled();
  wait_settings();
  offset = history.settings_now().offset;

  // The delay steps by half a core cycle up to 32 cycles, so the hold reaches each writer at every cycle of its
  // wait, the slower streams included.
  for (int k = 0; k < 64; k++) begin
    real delay = real'(k) * period_ns / 2.0;
    tap_frame cut[STREAMS];
    int delivered = 0;
    for (int s = 0; s < STREAMS; s++) begin
      tap_wire_item item = make_frame(s, (s < 4) ? 631 : 64);
      if ((k + s) % 2 == 0) plant_window(item, offset, 64'h42, 64'hFF);
      send(s, item);
    end
    while (wire_item[0] == null) @(posedge rx_clk);
    while (wire_item[0] != null) @(posedge rx_clk);
    @(posedge rx_clk);
    for (int s = 0; s < STREAMS; s++) cut[s] = history.frames[s][$];
    wait_until($realtime + delay);
    reset_pin(1, RESET_NS);

    for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, (s < 4) ? random.range(64, 200) : 64));
    settle($sformatf("rx reset %0.1f ns after the last byte", delay));
    for (int s = 0; s < STREAMS; s++) if (cut[s].outcome == OUT_DELIVERED) delivered++;
    note($sformatf("rx reset %0.1f ns after the last byte: %0d of 8 frames delivered", delay, delivered));
  end
endtask
