// Two-port register file model, 64 x 64

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam int ROWS = 64;
  localparam int BITS = 64;

  logic [BITS-1:0] mem [ROWS];
  logic [BITS-1:0] read_data;
  logic [BITS-1:0] stuck_mask;

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int row = 0; row < ROWS; row++) begin
        mem[row] <= 'x;
      end
    end
  end

  // Read port
  // A read and a write of one row at the same edge return the old contents,
  // since the write completes only at that edge. Read data holds while ren_in
  // is low.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_data <= $isunknown(raddr_in) ? 'x : mem[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      read_data <= 'x;
    end
  end

  assign rdata_out = read_data | stuck_mask;

  // Plant a stuck-at-1 read bit by plusarg
  // The scope name is matched with backslashes and spaces removed, so the
  // same fragment finds the macro in a netlist with escaped names.
  string stuck_fragment;
  string scope_path;
  string scope_name;
  int stuck_bit;
  int position;

  initial begin
    stuck_mask = '0;
    stuck_bit = 0;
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
          stuck_mask[stuck_bit] = 1'b1;
          $display("%m: read data bit %0d stuck at 1", stuck_bit);
          break;
        end
      end
    end
  end

endmodule
