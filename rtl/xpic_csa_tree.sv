// Carry-save reduction tree

module xpic_csa_tree #(
  parameter int                       WIDTH = 30,
  parameter int                       ROWS_IN = 8,
  parameter int                       ROWS_OUT = 2,
  parameter logic [ROWS_IN*WIDTH-1:0] VARYING = '1,
  parameter logic [ROWS_IN*WIDTH-1:0] CONSTANT = '0,
  parameter bit                       REGISTERED = 1'b0
) (
  input  logic                      clk,
  input  logic [ROWS_IN*WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT*WIDTH-1:0] rows_out
);

  // Each level takes groups of three rows to two, but only as many groups as
  // are needed to land exactly on ROWS_OUT.
  function automatic int group_count(input int rows);
    int groups;
    groups = rows / 3;
    if (rows - ROWS_OUT < groups) begin
      groups = rows - ROWS_OUT;
    end
    if (groups < 0) begin
      groups = 0;
    end
    return groups;
  endfunction

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      rows = rows - group_count(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS_OUT && group_count(rows_after(levels)) > 0) begin
      levels++;
    end
    return levels;
  endfunction

  // Track which bits can change. VARYING marks the input bits that are not
  // constant and CONSTANT gives the value of the others, so that an output
  // bit that cannot change gets no register.
  function automatic logic [2*ROWS_IN*WIDTH-1:0] varying_after(input int levels);
    logic [ROWS_IN*WIDTH-1:0] mask;
    logic [ROWS_IN*WIDTH-1:0] value;
    logic [ROWS_IN*WIDTH-1:0] next_mask;
    logic [ROWS_IN*WIDTH-1:0] next_value;
    int                       rows;
    int                       groups;
    int                       count;
    int                       ones;
    mask = VARYING;
    value = CONSTANT & ~VARYING;
    rows = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      groups = group_count(rows);
      next_mask = '0;
      next_value = '0;
      for (int group = 0; group < groups; group++) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          count = 0;
          ones = 0;
          for (int input_row = 3 * group; input_row < 3 * group + 3; input_row++) begin
            count = count + int'(mask[input_row*WIDTH+bit_index]);
            ones = ones + int'(value[input_row*WIDTH+bit_index]);
          end
          next_mask[2*group*WIDTH+bit_index] = count > 0;
          next_value[2*group*WIDTH+bit_index] = (count == 0) && (ones % 2 == 1);
          if (bit_index < WIDTH - 1) begin
            next_mask[(2*group+1)*WIDTH+bit_index+1] = (count >= 2) || (count == 1 && ones == 1);
            next_value[(2*group+1)*WIDTH+bit_index+1] = (count == 0 && ones >= 2) || (count == 1 && ones == 2);
          end
        end
      end
      for (int row = 3 * groups; row < rows; row++) begin
        next_mask[(row-groups)*WIDTH +: WIDTH] = mask[row*WIDTH +: WIDTH];
        next_value[(row-groups)*WIDTH +: WIDTH] = value[row*WIDTH +: WIDTH];
      end
      mask = next_mask;
      value = next_value;
      rows = rows - groups;
    end
    return {value, mask};
  endfunction

  localparam int                       LEVELS = level_count();
  localparam int                       ROWS_LAST = rows_after(LEVELS);
  localparam logic [2*ROWS_IN*WIDTH-1:0] STATE_LAST = varying_after(LEVELS);
  localparam logic [ROWS_IN*WIDTH-1:0]   VARYING_LAST = STATE_LAST[ROWS_IN*WIDTH-1:0];

  // compress level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);

    logic [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_load
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = rows_in[row*WIDTH +: WIDTH];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = group_count(PREVIOUS);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        xpic_csa #(
          .WIDTH(WIDTH)
        ) u_csa (
          .a    (g_level[level-1].rows[3*group]),
          .b    (g_level[level-1].rows[3*group+1]),
          .c    (g_level[level-1].rows[3*group+2]),
          .sum  (rows[2*group]),
          .carry(rows[2*group+1])
        );
      end

      for (genvar row = 3*GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  // drive outputs, through a register where asked
  for (genvar row = 0; row < ROWS_OUT; row++) begin : g_output
    if (row < ROWS_LAST) begin : g_row
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        if (REGISTERED && VARYING_LAST[row*WIDTH+bit_index]) begin : g_register
          always_ff @(posedge clk) begin
            rows_out[row*WIDTH+bit_index] <= g_level[LEVELS].rows[row][bit_index];
          end
        end else begin : g_direct
          assign rows_out[row*WIDTH+bit_index] = g_level[LEVELS].rows[row][bit_index];
        end
      end
    end else begin : g_zero
      assign rows_out[row*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
