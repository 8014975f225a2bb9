// Single-port RAM model, 256 x 128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int ROWS = 256;
  localparam int BITS = 128;

  logic [BITS-1:0] mem [ROWS];
  logic [BITS-1:0] read_data;
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] stuck_value;
  logic [7:0]      read_row;
  logic            row_hit;
  int              stuck_row;

  // Access port
  // A write cycle leaves rd_out as it was, and so does a cycle with ce_in low.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      read_data <= $isunknown(addr_in) ? 'x : mem[addr_in];
      read_row <= addr_in;
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0) begin
      read_data <= 'x;
      for (int row = 0; row < ROWS; row++) begin
        mem[row] <= 'x;
      end
    end
  end

  assign row_hit = (stuck_row < 0) || (read_row == 8'(stuck_row));
  assign rd_out = row_hit ? (read_data & ~stuck_mask) | (stuck_value & stuck_mask) : read_data;

  // Plant a stuck read bit by plusarg
  // The bit is stuck at 1 in every row unless +sram_stuck_value=0 or
  // +sram_stuck_row=N narrows it. An even data bit of an even row is
  // written 1 only by the inverse background, so a stuck-at-0 there tests it.
  // The scope name is matched with backslashes and spaces removed, so the
  // same fragment finds the macro in a netlist with escaped names.
  string stuck_fragment;
  string scope_path;
  string scope_name;
  int stuck_bit;
  int stuck_level;
  int position;

  initial begin
    stuck_mask = '0;
    stuck_value = '1;
    stuck_bit = 0;
    stuck_level = 1;
    stuck_row = -1;
    read_row = '0;
    if ($value$plusargs("sram_stuck=%s", stuck_fragment) && stuck_fragment.len() > 0) begin
      scope_path = $sformatf("%m");
      scope_name = "";
      for (position = 0; position < scope_path.len(); position++) begin
        if (scope_path[position] != "\\" && scope_path[position] != " ") begin
          scope_name = {scope_name, scope_path.substr(position, position)};
        end
      end
      for (position = 0; position + stuck_fragment.len() <= scope_name.len(); position++) begin
        if (scope_name.substr(position, position + stuck_fragment.len() - 1) == stuck_fragment) begin
          void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
          if (stuck_bit < 0 || stuck_bit >= BITS) begin
            $fatal(1, "sram_stuck_bit=%0d is outside 0..%0d", stuck_bit, BITS - 1);
          end
          void'($value$plusargs("sram_stuck_value=%d", stuck_level));
          void'($value$plusargs("sram_stuck_row=%d", stuck_row));
          if (stuck_row >= ROWS) begin
            $fatal(1, "sram_stuck_row=%0d is outside 0..%0d", stuck_row, ROWS - 1);
          end
          stuck_mask[stuck_bit] = 1'b1;
          stuck_value = stuck_level != 0 ? '1 : '0;
          if (stuck_row < 0) begin
            $display("%m: read data bit %0d stuck at %0d", stuck_bit, stuck_value[0]);
          end
          else begin
            $display("%m: read data bit %0d stuck at %0d in row %0d", stuck_bit, stuck_value[0], stuck_row);
          end
          break;
        end
      end
    end
  end

endmodule
