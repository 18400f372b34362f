// Clock gate check and duty counter of one input VC, bound into every rtr_input_vc.
`timescale 1ns/1ps

module rtr_gate_check (
  input logic clk,
  input logic rst_n,
  input logic arrive,
  input logic req,
  input logic buffer_write,
  input logic grant,
  input logic read_clk,
  input logic write_clk
);

  string path;

  // CYCLE SAMPLE
  // The gated clocks rise a few delta cycles after clk, so the cycle's values are taken at the rise
  // of clk and judged at its fall, when every gated edge of the time step has been seen.
  bit      sampled = 0;
  realtime rise_time;
  logic    cycle_rst_n;
  logic    cycle_arrive;
  logic    cycle_req;
  logic    cycle_write;
  logic    cycle_read;

  always @(posedge clk) begin
    sampled = 1;
    rise_time = $realtime;
    cycle_rst_n = rst_n;
    cycle_arrive = arrive;
    cycle_req = req;
    cycle_write = buffer_write;
    cycle_read = grant;
  end

  // GATED EDGES
  // Edge times are kept rather than compared on arrival, because a gated edge can be handled
  // before the sample process of the same time step.
  realtime read_edge_times[$];
  realtime write_edge_times[$];
  bit      read_unknown = 0;
  bit      write_unknown = 0;

  always @(posedge read_clk) begin
    if (read_clk === 1'b1) read_edge_times.push_back($realtime);
    else read_unknown = 1;
  end

  always @(posedge write_clk) begin
    if (write_clk === 1'b1) write_edge_times.push_back($realtime);
    else write_unknown = 1;
  end

  // DUTY COUNTS
  longint cycles = 0;
  longint arrive_cycles = 0;
  longint req_cycles = 0;
  longint write_cycles = 0;
  longint read_cycles = 0;
  longint read_edges = 0;
  longint write_edges = 0;

  // Each error also counts as one of the bench's own, so that the run ends with BENCH FAIL.
  function automatic void report(string rule, string message);
    rtr_model_pkg::error_count++;
    $display("BENCH ERROR gate_check: %s rule %s: %s, cycle ending at %0.3f ns", path, rule, message, rise_time);
  endfunction

  // One gated clock over the cycle that ended at rise_time.
  function automatic void judge(string clock, string enable, logic enabled, logic accessed, realtime edge_times[$],
                                bit unknown);
    bit away = 0;
    foreach (edge_times[i]) away |= edge_times[i] != rise_time;
    if (unknown) report("1", $sformatf("%s clock went unknown", clock));
    if (away) report("1", $sformatf("%s clock rose away from the rise of clk", clock));
    if (edge_times.size() > 1) report("1", $sformatf("%s clock rose %0d times in one cycle", clock, edge_times.size()));
    if (edge_times.size() > 0 && enabled !== 1'b1)
      report("1", $sformatf("%s clock rose after a cycle with %s %b", clock, enable, enabled));
    if (accessed === 1'b1 && edge_times.size() == 0)
      report("2", $sformatf("%s in a cycle that ended without a %s clock edge", clock, clock));
  endfunction

  always @(negedge clk) begin
    if (sampled) begin
      judge("read", "req", cycle_req, cycle_read, read_edge_times, read_unknown);
      judge("write", "arrive", cycle_arrive, cycle_write, write_edge_times, write_unknown);

      if (cycle_rst_n === 1'b1) begin
        cycles++;
        arrive_cycles += longint'(cycle_arrive === 1'b1);
        req_cycles += longint'(cycle_req === 1'b1);
        write_cycles += longint'(cycle_write === 1'b1);
        read_cycles += longint'(cycle_read === 1'b1);
        read_edges += read_edge_times.size();
        write_edges += write_edge_times.size();
      end
    end
    read_edge_times.delete();
    write_edge_times.delete();
    read_unknown = 0;
    write_unknown = 0;
  end

  // The report names the VC, the instance above this checker.
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
  end

  final begin
    $display("DUTY %s cycles %0d arrive %0d req %0d write %0d read %0d read_edges %0d write_edges %0d", path, cycles,
      arrive_cycles, req_cycles, write_cycles, read_cycles, read_edges, write_edges);
  end

endmodule

bind rtr_input_vc rtr_gate_check u_gate_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .arrive       (arrive),
  .req          (req),
  .buffer_write (buffer_write),
  .grant        (grant),
  .read_clk     (u_buffer.read_clk),
  .write_clk    (u_buffer.write_clk)
);
