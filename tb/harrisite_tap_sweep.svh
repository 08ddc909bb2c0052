// Reset sweep of test=resets: each reset at its minimum length in each cycle of three crossings

localparam int SWEEP_SETTINGS = 0;
localparam int SWEEP_REGISTER = 1;
localparam int SWEEP_FIFO = 2;

// Landing windows. The first two count core cycles from the write accept, the FIFO window
// counts rx cycles from the edge that samples rx_start.
int sweep_low[3] = '{3, -4, 1};
int sweep_high[3] = '{15, 18, 16};

// sweep settings
bit [31:0] sweep_rule_value;
int sweep_accept_delay = 4;
int sweep_late_probes = 0;
int sweep_early_frames = 0;
int sweep_rotation = 0;
real sweep_phase = 0.5;
real sweep_event_phase = 0.0;
string sweep_where;

// results of the last sweep access, index 0 write and 1 read
bit sweep_accepted[2];
bit sweep_answered[2];
real sweep_accept_time[2];
longint sweep_accept_edge[2];
real sweep_response_time[2];
bit [1:0] sweep_response[2];
bit [31:0] sweep_read_data;

// cycles reached, per window and reset, as offsets from the event less SWEEP_FIRST
localparam int SWEEP_FIRST = -8;
localparam int SWEEP_SPAN = 40;
bit sweep_core_hit[3][4][SWEEP_SPAN];
bit sweep_rx_hit[3][4][SWEEP_SPAN];
int sweep_landings[3][4];

// clock edges, counted as n_core counts them
function real core_edge_time(longint n);
  return t_first_core_edge + real'(n - 1) * period_ns;
endfunction

function longint core_edge_after(real t);
  longint n = longint'($floor((t - t_first_core_edge) / period_ns)) + 2;
  while (core_edge_time(n - 1) > t) n--;
  return n;
endfunction

function longint axi_edge_after(real t);
  longint n = core_edge_after(t);
  return (n % 2 == 1) ? n : n + 1;
endfunction

function real rx_edge_time(longint m);
  return RX_PHASE_NS + real'(m) * RX_PERIOD_NS;
endfunction

function longint rx_edge_after(real t);
  longint m = longint'($floor((t - RX_PHASE_NS) / RX_PERIOD_NS)) + 1;
  while (rx_edge_time(m - 1) > t) m--;
  return m;
endfunction

// The period that a reset is stepped by: rx_clk for rx_rst_n and for all three together, since it
// is the shortest and so reaches every cycle of every clock, axi_clk for axi_rst_n and core_clk for
// core_rst_n.
function real sweep_period(int variant);
  if (variant == 1 || variant == 3) return RX_PERIOD_NS;
  if (variant == 2) return 2.0 * period_ns;
  return period_ns;
endfunction

// first edge at or after t of the clock that a reset is stepped by
function real sweep_first_edge(int variant, real t);
  if (variant == 1 || variant == 3) return rx_edge_time(rx_edge_after(t - 0.01));
  if (variant == 2) return core_edge_time(axi_edge_after(t - 0.01));
  return core_edge_time(core_edge_after(t - 0.01));
endfunction

// time since the last edge of a clock
function real phase_after(real t, real first_edge, real period);
  return t - first_edge - period * $floor((t - first_edge) / period);
endfunction

// Among the next 64 candidate starts, the one whose event comes nearest to sweep_event_phase after
// an edge of the other clock. Every landing of a sweep then meets the same phase between the clocks.
function longint sweep_start(int transfer);
  longint best = 0;
  real best_distance = 1.0e9;
  for (int j = 0; j < 64; j++) begin
    longint start;
    real phase, distance, other;
    if (transfer == SWEEP_FIFO) begin
      start = rx_edge_after($realtime + RX_PERIOD_NS) + j;
      other = period_ns;
      phase = phase_after(rx_edge_time(start + 2), t_first_core_edge, period_ns);
    end else begin
      start = axi_edge_after($realtime + 2.0 * period_ns) + 2 * j;
      other = RX_PERIOD_NS;
      phase = phase_after(core_edge_time(start + sweep_accept_delay), RX_PHASE_NS, RX_PERIOD_NS);
    end
    distance = phase - sweep_event_phase;
    if (distance < 0.0) distance = -distance;
    if (other - distance < distance) distance = other - distance;
    if (distance < best_distance) begin
      best = start;
      best_distance = distance;
    end
  end
  return best;
endfunction

function string variant_name(int variant);
  case (variant)
    0: return "core_rst_n";
    1: return "rx_rst_n";
    2: return "axi_rst_n";
    default: return "all three resets";
  endcase
endfunction

function string transfer_name(int transfer);
  case (transfer)
    SWEEP_SETTINGS: return "settings copy";
    SWEEP_REGISTER: return "register transfer";
    default: return "FIFO word";
  endcase
endfunction

// One access on either or both channels, driven from offer_time. The valids stay high through
// a reset until the slave takes them. A response that an axi reset cuts counts as none.
task sweep_axi(bit do_write, bit [11:0] write_address, bit [31:0] write_data, bit do_read,
               bit [11:0] read_address, real offer_time);
  bit wanted[2];
  bit cut[2];
  int waited = 0;
  real drive_delay = 0.3 * period_ns;
  wanted[0] = do_write;
  wanted[1] = do_read;
  while (axi_busy || axi_requests.size() > 0) @(posedge axi_clk);
  axi_busy = 1;
  for (int c = 0; c < 2; c++) begin
    sweep_accepted[c] = 0;
    sweep_answered[c] = 0;
    sweep_response[c] = 2'bxx;
    cut[c] = 0;
  end
  sweep_read_data = 0;
  wait_until(offer_time);
  if (do_write) begin
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
  end
  if (do_read) begin
    s_axi_araddr = read_address;
    s_axi_arvalid = 1;
  end

  while ((wanted[0] && !sweep_answered[0] && !cut[0]) || (wanted[1] && !sweep_answered[1] && !cut[1])) begin
    @(posedge axi_clk);
    waited++;
    if (waited > axi_hang_limit) begin
      fail($sformatf("%s: sweep access to %03h/%03h gets no handshake", sweep_where, write_address, read_address));
      s_axi_awvalid <= #(drive_delay) 0;
      s_axi_wvalid <= #(drive_delay) 0;
      s_axi_arvalid <= #(drive_delay) 0;
      break;
    end
    if (wanted[0] && !sweep_accepted[0]) begin
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        sweep_accepted[0] = 1;
        sweep_accept_time[0] = $realtime;
        sweep_accept_edge[0] = n_core;
        axi_write_time = $realtime;
        axi_write_edge = n_axi;
        axi_write_core_edge = n_core;
        s_axi_awvalid <= #(drive_delay) 0;
        s_axi_wvalid <= #(drive_delay) 0;
      end
    end else if (wanted[0] && !sweep_answered[0] && !cut[0]) begin
      if (!axi_rst_n) begin
        cut[0] = 1;
      end else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        sweep_answered[0] = 1;
        sweep_response[0] = s_axi_bresp;
        sweep_response_time[0] = $realtime;
      end
    end
    if (wanted[1] && !sweep_accepted[1]) begin
      if (s_axi_arready === 1'b1) begin
        sweep_accepted[1] = 1;
        sweep_accept_time[1] = $realtime;
        sweep_accept_edge[1] = n_core;
        axi_read_edge = n_axi;
        axi_read_time = $realtime;
        s_axi_arvalid <= #(drive_delay) 0;
      end
    end else if (wanted[1] && !sweep_answered[1] && !cut[1]) begin
      if (!axi_rst_n) begin
        cut[1] = 1;
      end else if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        sweep_answered[1] = 1;
        sweep_response[1] = s_axi_rresp;
        sweep_read_data = s_axi_rdata;
        sweep_response_time[1] = $realtime;
      end
    end
  end
  axi_busy = 0;
endtask

// receive settings and rule 0 that every check frame is planted for
task sweep_configure(bit all_registers);
  reg_write(12'h004, 8'hFF);
  reg_write(12'h020, 12);
  reg_write(12'h024, 12);
  reg_write(12'h030, 24);
  reg_write(12'h034, 24);
  if (all_registers) begin
    reg_write(12'h028, 8);
    reg_write(12'h02C, 8);
    reg_write(12'h038, 16);
    reg_write(12'h03C, 16);
    reg_write(12'h104, 0);
    reg_write(12'h10C, 0);
  end
  reg_write(12'h008, 20);
  reg_write(12'h100, sweep_rule_value);
  reg_write(12'h108, 32'hFFFFFFFF);
  reg_write(12'h110, 32'h100);
endtask

task sweep_wait_wire(real timeout_ns = 20000.0);
  real limit = $realtime + timeout_ns;
  while (streams_busy() && $realtime < limit) rx_cycles(4);
  if (streams_busy()) fail($sformatf("%s: receive traffic did not finish", sweep_where));
  rx_cycles(2);
endtask

// STATUS bit 0 clear, and every settings version old enough that no earlier one can be in force
task sweep_wait_loaded(real release_time);
  bit [31:0] status;
  real limit;
  real ready_at = release_time + COPY_NS;
  sweep_wait_wire();
  limit = $realtime + COPY_NS + 3000.0;
  for (int s = 0; s < STREAMS; s++) begin
    real deadline = history.load_deadline(s, history.settings_now().time_ns);
    if (deadline > ready_at) ready_at = deadline;
  end
  do reg_read(12'h00C, status);
  while (status[0] && $realtime < limit);
  if (status[0]) fail($sformatf("%s: STATUS bit 0 still set %0.1f ns after the reset ended", sweep_where,
                                $realtime - release_time));
  wait_until(ready_at + 20.0);
endtask

// Check frames on every stream. Half of them hold an idle of exactly GAP and are kept whole, the
// others an idle of GAP + 1 and end there. The fast streams carry rule 0's value in the filter
// window, so a stale offset shows as another rule.
task sweep_check_frames();
  int first[STREAMS];
  int expected[STREAMS];
  int offset = mirror[12'h008][10:0];
  real limit;
  for (int s = 0; s < STREAMS; s++) begin
    int gap = mirror[12'h020 + 4 * s][7:0];
    bit longer = (s + sweep_rotation) % 2;
    int length = (s < 4) ? 64 : 12;
    int index = (s < 4) ? 50 : 5;
    tap_wire_item item = make_frame(s, length);
    first[s] = history.frames[s].size();
    item.idle_after[index] = gap + longer;
    if (s >= 4) item.gap_after = gap + 6;
    if (s < 4) plant_window(item, offset, {32'h0, sweep_rule_value}, 64'h0000_0000_FFFF_FFFF);
    send(s, item);
    expected[s] = longer ? index + 1 : length;
  end
  sweep_wait_wire();

  for (int s = 0; s < STREAMS; s++) begin
    if (history.frames[s].size() != first[s] + 1 || history.frames[s][first[s]].bytes.size() != expected[s]) begin
      fail($sformatf("bench: %s: the check frame of stream %0d did not form as one frame of %0d bytes", sweep_where, s,
                     expected[s]));
      return;
    end
  end
  limit = $realtime + COMMIT_NS + 3000.0;
  for (int s = 0; s < STREAMS; s++) begin
    tap_frame frame = history.frames[s][first[s]];
    while (!frame.resolved && $realtime < limit) core_cycles(8);
    if (!frame.resolved || frame.outcome != OUT_DELIVERED)
      fail($sformatf("%s: check frame %s with GAP%0d = %0d and FILTER_OFFSET = %0d did not reach the drain port",
                     sweep_where, frame.describe(), s, mirror[12'h020 + 4 * s], offset));
  end
endtask

// Frames that start while the receive side is in reset, and frames that start on the first eight rx
// edges after the reset pin rises, one edge for each stream, rotated from landing to landing.
task sweep_rx_around(real start, real stop, bit in_reset);
  real push = rx_edge_time(rx_edge_after(stop) - 1) - 0.5 * RX_PERIOD_NS;
  if (in_reset) begin
    wait_until(clear_of_edges(start + 30.0));
    for (int s = 0; s < STREAMS; s++) begin
      tap_wire_item item = make_frame(s, (s < 4) ? 10 : 2);
      item.gap_after = 2;
      if (!stream_busy(s)) send(s, item);
    end
  end
  wait_until(clear_of_edges(push));
  for (int s = 0; s < STREAMS; s++) begin
    int delay = (s + sweep_rotation) % STREAMS;
    tap_wire_item item = make_frame(s, (s < 4) ? 64 : 6);
    if (s >= 4) item.gap_after = 30;
    if (stream_busy(s)) continue;
    if (delay > 0) send(s, make_idle(delay));
    send(s, item);
  end
endtask

// Expected responses of an access that a reset met. Returns whether the write landed, and sets
// unsure when an axi reset alone cut it, so that the register may hold either value.
function bit sweep_judge_write(int variant, real fall, real release_time, bit answer_valid_at_reset,
                               output bit unsure);
  bit has_core = variant == 0 || variant == 3;
  bit has_axi = variant == 2 || variant == 3;
  real accept_limit = release_time + 16.0 * 2.0 * period_ns + 1.0;
  bit answered_before = sweep_answered[0] && sweep_response_time[0] < fall;
  unsure = 0;
  if (!sweep_accepted[0]) begin
    fail($sformatf("%s: write never accepted", sweep_where));
    return 0;
  end
  if (sweep_accept_time[0] < fall) begin
    if (has_axi) begin
      if (answered_before && sweep_response[0] !== 2'b00)
        fail($sformatf("%s: write answered %02b before the reset, expected OKAY", sweep_where, sweep_response[0]));
      if (!answered_before && sweep_answered[0])
        fail($sformatf("%s: write cut by axi_rst_n answered %02b at %0.3f ns", sweep_where, sweep_response[0],
                       sweep_response_time[0]));
      unsure = !has_core && !answered_before;
      return !has_core;
    end
    if (has_core) begin
      bit [1:0] expected = (answered_before || answer_valid_at_reset) ? 2'b00 : 2'b10;
      if (!sweep_answered[0] || sweep_response[0] !== expected)
        fail($sformatf("%s: write accepted at %0.3f ns before the core reset at %0.3f ns answered %02b, expected %02b",
                       sweep_where, sweep_accept_time[0], fall, sweep_response[0], expected));
      return 0;
    end
    if (!sweep_answered[0] || sweep_response[0] !== 2'b00)
      fail($sformatf("%s: write answered %02b during rx_rst_n", sweep_where, sweep_response[0]));
    return 1;
  end
  if ((has_core || has_axi) && sweep_accept_time[0] < release_time)
    fail($sformatf("%s: write accepted at %0.3f ns, while the reset from %0.3f to %0.3f ns was low", sweep_where,
                   sweep_accept_time[0], fall, release_time));
  if ((has_core || has_axi) && sweep_accept_time[0] > accept_limit)
    fail($sformatf("%s: write accepted %0.1f ns after the reset ended", sweep_where,
                   sweep_accept_time[0] - release_time));
  if (!sweep_answered[0] || sweep_response[0] !== 2'b00)
    fail($sformatf("%s: write accepted after the reset answered %02b", sweep_where, sweep_response[0]));
  return 1;
endfunction

// the read of the register transfer, same address and same cycle as its write
function void sweep_judge_read(int variant, real fall, real release_time, bit answer_valid_at_reset,
                               bit [31:0] written, bit [31:0] now_value);
  bit has_core = variant == 0 || variant == 3;
  bit has_axi = variant == 2 || variant == 3;
  bit answered_before = sweep_answered[1] && sweep_response_time[1] < fall;
  if (!sweep_accepted[1]) begin
    fail($sformatf("%s: read never accepted", sweep_where));
    return;
  end
  if (sweep_accept_edge[1] != sweep_accept_edge[0])
    note($sformatf("%s: read accepted %0d core cycles after the write", sweep_where,
                   sweep_accept_edge[1] - sweep_accept_edge[0]));
  if (sweep_accept_time[1] < fall) begin
    if (answered_before || (!has_axi && has_core && answer_valid_at_reset) || (!has_axi && !has_core)) begin
      if (sweep_response[1] !== 2'b00 || sweep_read_data !== written)
        fail($sformatf("%s: read answered %02b with %08h, expected OKAY with the new %08h", sweep_where,
                       sweep_response[1], sweep_read_data, written));
    end else if (has_axi) begin
      if (sweep_answered[1])
        fail($sformatf("%s: read cut by axi_rst_n answered %02b", sweep_where, sweep_response[1]));
    end else if (sweep_response[1] !== 2'b10 || sweep_read_data !== 0) begin
      fail($sformatf("%s: read accepted before the core reset answered %02b with %08h, expected SLVERR with 0",
                     sweep_where, sweep_response[1], sweep_read_data));
    end
    return;
  end
  if ((has_core || has_axi) && sweep_accept_time[1] < release_time)
    fail($sformatf("%s: read accepted at %0.3f ns, while the reset from %0.3f to %0.3f ns was low", sweep_where,
                   sweep_accept_time[1], fall, release_time));
  if (sweep_response[1] !== 2'b00 || sweep_read_data !== now_value)
    fail($sformatf("%s: read accepted after the reset answered %02b with %08h, expected OKAY with %08h",
                   sweep_where, sweep_response[1], sweep_read_data, now_value));
endfunction

// The access offered during the reset, or on release for rx_rst_n: a write of SET_NS and a read
// of the swept register. It must wait for the release and be taken within 16 axi_clk cycles.
task sweep_probe(int variant, real fall, real release_time, bit [11:0] read_address, bit unsure,
                 bit [31:0] old_value, bit [31:0] new_value);
  bit [31:0] set_ns = random.word32() & 32'h3FFFFFFF;
  real offer = (variant == 1) ? release_time + 0.3 : fall + 120.0;
  bit [31:0] expected;
  if (offer < $realtime) offer = $realtime + 0.3;
  if (variant != 1 && offer > release_time) sweep_late_probes++;
  sweep_axi(1, 12'h210, set_ns, 1, read_address, clear_of_edges(offer));
  for (int c = 0; c < 2; c++) begin
    if (!sweep_accepted[c] || !sweep_answered[c] || sweep_response[c] !== 2'b00) begin
      fail($sformatf("%s: %s offered at %0.3f ns for the release of the reset answered %02b", sweep_where,
                     c ? "read" : "write", offer, sweep_response[c]));
      continue;
    end
    if (sweep_accept_time[c] < release_time && variant != 1)
      fail($sformatf("%s: %s accepted at %0.3f ns, while the reset from %0.3f to %0.3f ns was low", sweep_where,
                     c ? "read" : "write", sweep_accept_time[c], fall, release_time));
    if (sweep_accept_time[c] > ((release_time > offer) ? release_time : offer) + 16.0 * 2.0 * period_ns + 1.0)
      fail($sformatf("%s: %s accepted %0.1f ns after the reset ended", sweep_where, c ? "read" : "write",
                     sweep_accept_time[c] - release_time));
  end
  if (sweep_accepted[0] && sweep_answered[0] && sweep_response[0] === 2'b00) apply_write(12'h210, set_ns, 4'hF);

  // the read resolves a write that an axi reset cut
  if (unsure) begin
    if (sweep_read_data === new_value) begin
      axi_write_time = sweep_accept_time[0];
      apply_write(read_address, new_value, 4'hF);
    end else if (sweep_read_data !== old_value) begin
      fail($sformatf("%s: register %03h reads %08h after a write cut by axi_rst_n, expected %08h or %08h",
                     sweep_where, read_address, sweep_read_data, old_value, new_value));
    end
    return;
  end
  expected = mirror.exists(read_address) ? mirror[read_address] : 0;
  if (sweep_accepted[1] && sweep_read_data !== expected)
    fail($sformatf("%s: read of %03h after the reset returned %08h, expected %08h", sweep_where, read_address,
                   sweep_read_data, expected));
endtask

// Settings read back and obeyed by the next frames, a core reset's values first and then the
// sweep's own. The frames started just after the release are held to a stricter rule than the
// scoreboard's, which lets the settings from before a reset stand for COPY_NS: none is logged
// before CONTROL is written again after a core reset, nor from the first two rx edges after rx_rst_n.
task sweep_after(int variant, real release_time);
  bit [11:0] watched[] = '{12'h004, 12'h008, 12'h020, 12'h024, 12'h030, 12'h034, 12'h210, 12'h214};
  real first_edge = rx_edge_time(rx_edge_after(release_time));
  real last_start = (variant == 1) ? first_edge + RX_PERIOD_NS + 1.0 : 1.0e18;
  tap_frame early[$];
  sweep_wait_loaded(release_time);
  if (variant != 2)
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < history.frames[s].size(); k++)
        if (history.frames[s][k].t_start > first_edge - 1.0 && history.frames[s][k].t_start < last_start)
          early.push_back(history.frames[s][k]);
  foreach (watched[i]) reg_expect(watched[i], mirror[watched[i]], {" (", sweep_where, ")"});
  if (variant == 0 || variant == 3) begin
    reg_expect(12'h114, 0, {" (RULE_ENABLED, ", sweep_where, ")"});
    send(0, make_frame(0, 30));
    send(4, make_frame(4, 3));
    while (!rx_model[0].in_frame) @(posedge rx_clk);
    sweep_configure(0);
    sweep_wait_loaded(release_time);
  end
  sweep_check_frames();
  foreach (early[k])
    if (early[k].resolved && early[k].outcome == OUT_DELIVERED)
      fail($sformatf("%s: %s started on rx edge %0d after the reset pin rose, %s, and was logged", sweep_where,
                     early[k].describe(), 1 + longint'((early[k].t_start - first_edge) / RX_PERIOD_NS),
                     (variant == 1) ? "inside the release synchronizer" : "before CONTROL was written again"));
  sweep_early_frames += early.size();
endtask

// One landing. The write or the frames start at a known edge, and the reset lands in the i-th cycle
// of its own clock in the window, at the same phase for every landing of a sweep. beyond is set
// past the window.
task sweep_landing(int transfer, int variant, int i, output bit beyond);
  real event_time, low_time, high_time, period, landing, fall, release_time, offer;
  longint accept_edge;
  bit [11:0] address;
  bit [31:0] old_value, new_value;
  bit answer_valid, unsure, landed;
  bit has_core = variant == 0 || variant == 3;
  bit has_rx = variant == 1 || variant == 3;
  beyond = 0;
  sweep_wait_wire();
  axi_cycles(2);

  // event and window
  if (transfer != SWEEP_FIFO) begin
    longint start_edge = sweep_start(transfer);
    offer = clear_of_edges(core_edge_time(start_edge) + 0.3 * period_ns);
    accept_edge = start_edge + sweep_accept_delay;
    event_time = core_edge_time(accept_edge);
    low_time = core_edge_time(accept_edge + sweep_low[transfer]);
    high_time = core_edge_time(accept_edge + sweep_high[transfer] + 1);
  end else begin
    longint start_edge = sweep_start(transfer);
    offer = clear_of_edges(rx_edge_time(start_edge) + 0.5 * RX_PERIOD_NS);
    event_time = rx_edge_time(start_edge + 2);
    low_time = rx_edge_time(start_edge + 2 + sweep_low[transfer]);
    high_time = rx_edge_time(start_edge + 2 + sweep_high[transfer] + 1);
  end
  period = sweep_period(variant);
  landing = sweep_first_edge(variant, low_time) + period * (real'(i) + sweep_phase);
  if (landing >= high_time) begin
    beyond = 1;
    return;
  end
  fall = clear_of_edges(landing);
  release_time = clear_of_edges(fall + RESET_NS);
  if (transfer == SWEEP_FIFO) begin
    sweep_where = $sformatf("sweep %s, %s landing %0.1f rx cycles after rx_start", transfer_name(transfer),
                            variant_name(variant), (fall - event_time) / RX_PERIOD_NS);
  end else begin
    sweep_where = $sformatf("sweep %s, %s landing %0.1f core cycles after the write accept", transfer_name(transfer),
                            variant_name(variant), (fall - event_time) / period_ns);
  end
  sweep_rx_hit[transfer][variant][int'(rx_edge_after(fall) - rx_edge_after(event_time + 0.01)) - SWEEP_FIRST] = 1;
  sweep_core_hit[transfer][variant][int'(core_edge_after(fall) - core_edge_after(event_time + 0.01)) - SWEEP_FIRST] = 1;
  sweep_landings[transfer][variant]++;
  sweep_rotation++;

  // the transfer
  address = (transfer == SWEEP_REGISTER) ? 12'h214 : 12'h008;
  old_value = mirror[address];
  if (transfer == SWEEP_SETTINGS) new_value = (old_value == 20) ? 36 : 20;
  else new_value = random.word32();
  if (transfer == SWEEP_FIFO) begin
    wait_until(offer);
    for (int s = 0; s < STREAMS; s++) begin
      tap_wire_item item = make_frame(s, (s < 4) ? 22 : 2);
      item.gap_after = 1;
      send(s, item);
    end
  end

  fork
    begin
      wait_until(fall);
      if (variant == 3) reset_group(1, 1, 1, RESET_NS);
      else reset_pin(variant, RESET_NS);
    end
    if (has_rx || has_core) sweep_rx_around(fall, release_time, transfer != SWEEP_FIFO);
    begin
      if (transfer != SWEEP_FIFO) begin
        sweep_axi(1, address, new_value, transfer == SWEEP_REGISTER, address, offer);
        if (sweep_accepted[0] && sweep_accept_time[0] < fall && sweep_accept_edge[0] != accept_edge)
          fail($sformatf("bench: %s: write accepted on core edge %0d, predicted %0d", sweep_where,
                         sweep_accept_edge[0], accept_edge));
        answer_valid = has_core ? bvalid_at_core_reset : 0;
        landed = sweep_judge_write(variant, fall, release_time, answer_valid, unsure);
        if (landed && !unsure) apply_write(address, new_value, 4'hF);
        if (transfer == SWEEP_REGISTER)
          sweep_judge_read(variant, fall, release_time, has_core ? rvalid_at_core_reset : 0, new_value,
                           mirror[address]);
      end
      if (transfer == SWEEP_FIFO || variant == 1 || (sweep_accepted[0] && sweep_accept_time[0] < fall))
        sweep_probe(variant, fall, release_time, address, unsure, old_value, new_value);
    end
  join

  if (transfer == SWEEP_FIFO) begin
    bit found = 0;
    for (int k = 0; k < history.frames[0].size(); k++)
      if (history.frames[0][k].t_start > event_time - 1.0 && history.frames[0][k].t_start < event_time + 1.0) found = 1;
    if (!found) fail($sformatf("bench: %s: the swept frame did not start on the predicted rx edge", sweep_where));
  end
  sweep_after(variant, release_time);
endtask

task sweep_report(int transfer, int variant);
  int core_low = 1000, core_high = -1000, rx_low = 1000, rx_high = -1000, core_count = 0, rx_count = 0;
  for (int k = 0; k < SWEEP_SPAN; k++) begin
    if (sweep_core_hit[transfer][variant][k]) begin
      core_count++;
      if (k < core_low) core_low = k;
      core_high = k;
    end
    if (sweep_rx_hit[transfer][variant][k]) begin
      rx_count++;
      if (k < rx_low) rx_low = k;
      rx_high = k;
    end
  end
  note($sformatf("reset sweep, %s, %s: %0d landings in core cycles %0d to %0d (%0d of them) and rx cycles %0d to %0d (%0d of them) from the %s",
                 transfer_name(transfer), variant_name(variant), sweep_landings[transfer][variant],
                 core_low + SWEEP_FIRST, core_high + SWEEP_FIRST, core_count, rx_low + SWEEP_FIRST,
                 rx_high + SWEEP_FIRST, rx_count,
                 (transfer == SWEEP_FIFO) ? "rx edge that samples rx_start" : "write accept"));
endtask

task reset_sweep();
  int order[4] = '{1, 2, 0, 3};
  int ready_before = ready_mode;
  ready_mode = READY_RANDOM;
  ready_percent = 80;
  sweep_rule_value = random.word32();
  sweep_configure(1);
  sweep_wait_loaded($realtime);

  // The slave takes a write two axi_clk edges after its valids rise, when it is idle.
  begin
    longint start_edge = axi_edge_after($realtime + 2.0 * period_ns);
    bit [31:0] value = random.word32() & 32'h3FFFFFFF;
    sweep_where = "sweep calibration";
    sweep_axi(1, 12'h210, value, 0, 0, clear_of_edges(core_edge_time(start_edge) + 0.3 * period_ns));
    apply_write(12'h210, value, 4'hF);
    if (sweep_accept_edge[0] - start_edge != sweep_accept_delay)
      fail($sformatf("bench: a write on an idle slave was accepted %0d core cycles after its valids rose, expected %0d",
                     sweep_accept_edge[0] - start_edge, sweep_accept_delay));
    note($sformatf("reset sweep: write accepted %0d core cycles after its valids, response taken %0d after the accept",
                   sweep_accept_edge[0] - start_edge, longint'((sweep_response_time[0] - sweep_accept_time[0]) / period_ns)));
  end

  for (int transfer = 0; transfer < 3; transfer++) begin
    foreach (order[v]) begin
      sweep_phase = 0.25 + 0.5 * real'(random.below(100)) / 100.0;
      sweep_event_phase = 1.0 + (((transfer == SWEEP_FIFO) ? period_ns : RX_PERIOD_NS) - 2.0) *
                          real'(random.below(100)) / 100.0;
      for (int i = 0; i < 64; i++) begin
        bit beyond;
        sweep_landing(transfer, order[v], i, beyond);
        if (beyond) break;
      end
      sweep_report(transfer, order[v]);
      check_counters($sformatf("reset sweep of the %s with %s", transfer_name(transfer), variant_name(order[v])));
    end
  end
  note($sformatf("reset sweep: %0d frames started after a reset while the stream could not take them",
                 sweep_early_frames));
  if (sweep_late_probes > 0)
    note($sformatf("reset sweep: %0d accesses meant for the reset were offered after its release", sweep_late_probes));
  ready_mode = ready_before;
endtask
