// Open cycles of one clock gate, printed when the run ends
module gate_duty (
  input logic clk,
  input logic en,
  input logic scan_en
);

  longint open_cycles = 0;
  longint cycles = 0;
  string  gate_path;

  initial begin
    gate_path = $sformatf("%m");
    for (int i = gate_path.len() - 1; i > 0; i--) begin
      if (gate_path[i] == ".") begin
        gate_path = gate_path.substr(0, i - 1);
        break;
      end
    end
  end

  // The cell latches its enables while its clock is low, so the values just before the edge decide
  // whether the edge passes. Cycles are those of the block's clk, because a gate may sit behind
  // another gate and then sees only the edges that the first one lets through.
  always @(posedge clk) begin
    if (en || scan_en) begin
      open_cycles++;
    end
  end

  always @(posedge dupion_bre.clk) begin
    cycles++;
  end

  final begin
    $display("GATE %s %0d %0d", gate_path, open_cycles, cycles);
  end

endmodule

bind bre_clock_gate gate_duty u_gate_duty (.*);
