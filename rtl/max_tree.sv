// Largest of the kept values among INPUTS unsigned bytes, through a pipelined
// compare-select tree (0 when none is kept). Each level halves the number of
// values, an odd one passing through. The first level takes the keep bits
// only at its select, so their fan-out runs in parallel with its compares.
// Levels are registered in pairs, and the last level always is, so the
// latency is ($clog2(INPUTS) + 1) / 2 cycles and the output comes from a register.
module max_tree #(
  parameter int INPUTS = 21
) (
  input  logic                clk,
  input  logic [INPUTS*8-1:0] values,
  input  logic [INPUTS-1:0]   keep,
  output logic [7:0]          maximum
);

  localparam int LEVELS = $clog2(INPUTS);

  function automatic int count_at(input int l);
    return (INPUTS + (1 << l) - 1) >> l;
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = count_at(l);
    localparam bit REGISTERED = (l > 0) && ((l % 2 == 0) || (l == LEVELS));

    logic [7:0] node [COUNT];

    if (l == 0) begin : inputs
      for (genvar i = 0; i < COUNT; i++) begin : value
        assign node[i] = values[i*8 +: 8];
      end
    end else begin : reduce
      for (genvar i = 0; i < COUNT; i++) begin : select
        logic [7:0] larger;

        if (l == 1 && 2 * i + 1 < count_at(0)) begin : masked_pair
          logic first_wins;
          logic [7:0] first;
          logic [7:0] second;

          assign first = level[0].node[2*i];
          assign second = level[0].node[2*i+1];
          assign first_wins = keep[2*i] && (!keep[2*i+1] || (first >= second));
          assign larger = first_wins ? first : (second & {8{keep[2*i+1]}});
        end else if (l == 1) begin : masked_single
          assign larger = level[0].node[2*i] & {8{keep[2*i]}};
        end else if (2 * i + 1 < count_at(l - 1)) begin : pair
          assign larger = (level[l-1].node[2*i] >= level[l-1].node[2*i+1]) ? level[l-1].node[2*i] : level[l-1].node[2*i+1];
        end else begin : single
          assign larger = level[l-1].node[2*i];
        end

        if (REGISTERED) begin : stage
          always_ff @(posedge clk) begin
            node[i] <= larger;
          end
        end else begin : direct
          assign node[i] = larger;
        end
      end
    end
  end

  assign maximum = level[LEVELS].node[0];

endmodule
