// AHB-Lite master with a bus of two slaves

class rcu_tb_ahb_master;
  rcu_tb_env env;
  rcu_rng rng;
  rcu_tb_ahb_slave other;

  ahb_xfer_t queue[$];
  ahb_xfer_t results[int];
  int next_id;

  // address and data phase
  bit addr_valid;
  ahb_xfer_t addr_x;
  bit data_valid;
  ahb_xfer_t data_x;
  int owner;
  bit error_first;

  // pins for the current hclk cycle
  bit hsel;
  bit hsel_other;
  bit [7:0] haddr;
  bit [1:0] htrans;
  bit hwrite;
  bit [2:0] hsize;
  bit [31:0] hwdata;
  bit hready;

  // knobs and checks
  int idle_pm;
  bit judge;
  bit in_reset;
  int completed;

  // read data held outside a read's data phase
  bit rdata_known;
  bit [31:0] rdata_last;

  function new(rcu_tb_env e, rcu_tb_ahb_slave s);
    env = e;
    other = s;
    rng = new(e.seed ^ 64'hA4B0_0000);
    next_id = 1;
    hready = 1;
  endfunction

  function int push(bit to_dut, bit write, bit [7:0] addr, bit [31:0] wdata, bit [2:0] size = 3'b010,
                    bit [1:0] trans = 2'b10);
    ahb_xfer_t x;
    x = '{default: 0};
    x.id = next_id++;
    x.to_dut = to_dut;
    x.write = write;
    x.addr = addr;
    x.wdata = wdata;
    x.size = size;
    x.htrans = trans;
    x.expect_mask = '0;
    queue.push_back(x);
    return x.id;
  endfunction

  function void expect_read(int id, bit [31:0] value, bit [31:0] mask);
    foreach (queue[i])
      if (queue[i].id == id) begin
        queue[i].check_read = 1;
        queue[i].expect_data = value;
        queue[i].expect_mask = mask;
      end
  endfunction

  function void expect_error(int id, bit err);
    foreach (queue[i])
      if (queue[i].id == id)
        queue[i].expect_error = err;
  endfunction

  function bit is_done(int id);
    return results.exists(id);
  endfunction

  function bit idle();
    return queue.size() == 0 && !addr_valid && !data_valid;
  endfunction

  // Drive this cycle's address phase and write data
  function void apply();
    hsel = 0;
    hsel_other = 0;
    haddr = 8'(rng.next());
    htrans = 2'b00;
    hwrite = rng.next() % 2 == 1;
    hsize = 3'b010;
    if (addr_valid) begin
      hsel = addr_x.to_dut;
      hsel_other = !addr_x.to_dut;
      haddr = addr_x.addr;
      htrans = addr_x.htrans;
      hwrite = addr_x.write;
      hsize = addr_x.size;
    end
    hwdata = data_valid && data_x.write ? data_x.wdata : 32'(rng.next());
  endfunction

  // Bus HREADY from the slave that owns the data phase
  function bit bus_ready(logic dut_ready);
    if (owner == 1)
      return dut_ready === 1'b1;
    if (owner == 2)
      return other.hreadyout;
    return 1;
  endfunction

  // Sample the slaves at the end of this cycle
  function void sample(logic dut_ready, logic dut_resp, logic [31:0] dut_rdata);
    bit done;
    bit resp;
    bit [31:0] rdata;
    bit read_phase;
    hready = bus_ready(dut_ready);

    // hrdata outside the unit's read data phases
    read_phase = data_valid && owner == 1 && !data_x.write && data_x.htrans[1];
    if (env.hclk_reset)
      rdata_known = 0;
    else if (judge && !read_phase && rdata_known && dut_rdata !== rdata_last)
      env.error($sformatf("AHB: hrdata changed from %h to %h outside a read's data phase", rdata_last, dut_rdata));

    // the unit's slave outside its data phase
    if (judge && owner != 1 && (dut_ready !== 1'b1 || dut_resp !== 1'b0))
      env.error($sformatf("AHB: hreadyout %b hresp %b outside the unit's data phase", dut_ready, dut_resp));
    if (judge && $isunknown({dut_ready, dut_resp}))
      env.error("AHB: unknown hreadyout or hresp");

    if (data_valid) begin
      done = hready;
      resp = owner == 1 ? dut_resp === 1'b1 : other.hresp;
      rdata = owner == 1 ? dut_rdata : other.hrdata;
      if (owner == 1 && judge) begin
        if (!done && resp)
          error_first = 1;
        else if (!done && error_first)
          env.error("AHB: ERROR response not completed in its second cycle");
        else if (done && resp && !error_first)
          env.error("AHB: ERROR response without its first cycle");
        else if (done && !resp && error_first)
          env.error("AHB: ERROR response completed with OKAY");
        if (!done && !in_reset && data_x.htrans[1]) begin
          data_x.waits++;
          if (data_x.waits > 16)
            env.error($sformatf("AHB: transfer to %h waits more than 16 cycles", data_x.addr));
        end
        if (!data_x.htrans[1] && !done)
          env.error("AHB: wait state on an IDLE or BUSY transfer");
      end
      if (done && read_phase) begin
        rdata_known = !resp && !$isunknown(rdata);
        rdata_last = rdata;
      end
      if (done) begin
        if (clears_count(data_x))
          env.model.count_clear_end();
        data_x.done = 1;
        data_x.error = resp;
        data_x.rdata = rdata;
        finish(data_x);
        data_valid = 0;
        owner = 0;
        error_first = 0;
      end
    end

    // address phase taken
    if (addr_valid && hready) begin
      data_x = addr_x;
      data_valid = 1;
      owner = addr_x.to_dut ? 1 : 2;
      if (!addr_x.to_dut)
        other.take(addr_x);
      if (clears_count(addr_x))
        env.model.count_clear_begin();
      addr_valid = 0;
      error_first = 0;
    end
    else if (!addr_valid && hready)
      owner = 0;

    // next address phase
    if (!addr_valid && queue.size() > 0 && rng.below(1000) >= idle_pm) begin
      addr_x = queue.pop_front();
      addr_valid = 1;
    end
  endfunction

  // Legal write to ERR_COUNT, which the model follows from data phase to response
  function bit clears_count(ahb_xfer_t x);
    return x.to_dut && x.write && x.htrans[1] && x.addr == REG_ERR_COUNT && x.size == 3'b010;
  endfunction

  function string kind(bit write);
    string s;
    s = write ? "write" : "read";
    return s;
  endfunction

  function string response(bit error);
    string s;
    s = error ? "ERROR" : "OKAY";
    return s;
  endfunction

  function void finish(ahb_xfer_t x);
    completed++;
    results[x.id] = x;
    if (!judge)
      return;
    if (x.error != x.expect_error)
      env.error($sformatf("AHB: %s of %h (size %0d) answered %s, expected %s", kind(x.write), x.addr, x.size,
                          response(x.error), response(x.expect_error)));
    else if (!x.write && x.check_read && !x.error) begin
      if ($isunknown(x.rdata & x.expect_mask) || ((x.rdata ^ x.expect_data) & x.expect_mask) != 0)
        env.error($sformatf("AHB: read of %h returned %h, expected %h (mask %h)", x.addr, x.rdata,
                            x.expect_data, x.expect_mask));
    end
    if (x.to_dut)
      env.progress();
  endfunction
endclass
