// Second AHB slave: a small memory with random wait states

class rcu_tb_ahb_slave;
  rcu_rng rng;
  bit [31:0] mem[bit [7:0]];

  bit busy;
  ahb_xfer_t x;
  int waits;

  bit hreadyout;
  bit hresp;
  bit [31:0] hrdata;

  function new(bit [63:0] seed);
    rng = new(seed ^ 64'h5107_E000);
    hreadyout = 1;
  endfunction

  // Address phase taken at the end of this cycle
  function void take(ahb_xfer_t t);
    x = t;
    busy = t.htrans[1];
    waits = rng.below(4);
  endfunction

  // Outputs for the next cycle
  function void step();
    hresp = 0;
    hrdata = 32'(rng.next());
    if (!busy) begin
      hreadyout = 1;
      return;
    end
    if (waits > 0) begin
      waits--;
      hreadyout = 0;
      return;
    end
    hreadyout = 1;
    busy = 0;
    if (x.write)
      mem[x.addr] = x.wdata;
    else
      hrdata = mem.exists(x.addr) ? mem[x.addr] : 32'h0;
  endfunction
endclass
