class lpm_ref_registers;

  bit power_enable [PORTS];
  int threshold [PORTS][LANES];
  int break_even [PORTS][LANES];
  int watermark [PORTS];
  int timeout [PORTS];
  int steer_watermark;
  int home_port [FLOWS];

  function new();
    reset();
  endfunction

  function void reset();
    for (int port = 0; port < PORTS; port++) begin
      power_enable[port] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        threshold[port][lane] = 1024;
        break_even[port][lane] = 256;
      end
      watermark[port] = 256;
      timeout[port] = 256;
    end
    steer_watermark = 384;
    for (int flow = 0; flow < FLOWS; flow++) begin
      home_port[flow] = flow % PORTS;
    end
  endfunction

  // partition register write, as host_cfg_* delivers it
  function void write_port(int port, int address, logic [31:0] data);
    if (address == int'(REG_CONTROL)) begin
      power_enable[port] = data[0];
    end else if (address >= int'(REG_THRESHOLD0) && address < int'(REG_THRESHOLD0) + LANES) begin
      threshold[port][address - int'(REG_THRESHOLD0)] = int'(data[TIMER_BITS-1:0]);
    end else if (address >= int'(REG_BREAK_EVEN0) && address < int'(REG_BREAK_EVEN0) + LANES) begin
      break_even[port][address - int'(REG_BREAK_EVEN0)] = int'(data[TIMER_BITS-1:0]);
    end else if (address == int'(REG_WATERMARK)) begin
      watermark[port] = int'(data[9:0]);
    end else if (address == int'(REG_TIMEOUT)) begin
      timeout[port] = int'(data[15:0]);
    end
  endfunction

  // a configuration flit as the decoder routes it by its target
  function void write(flit_t flit);
    int target;
    int address;
    logic [31:0] data;
    target = int'(flit[TARGET_HI:TARGET_LO]);
    address = int'(flit[ADDR_HI:ADDR_LO]);
    data = flit[DATA_HI:DATA_LO];
    if (target < PORTS) begin
      write_port(target, address, data);
    end else if (target == int'(TARGET_FLOW_TABLE)) begin
      if (int'(data[2:0]) < PORTS) begin
        home_port[flow_of(flit)] = int'(data[2:0]);
      end
    end else if (target == int'(TARGET_TOP)) begin
      if (address == int'(REG_STEER_WATERMARK)) begin
        steer_watermark = int'(data[9:0]);
      end
    end
  endfunction

  function int threshold_used(int port, int lane);
    return threshold_in_use(threshold[port][lane], break_even[port][lane]);
  endfunction

  function int watermark_used(int port);
    return watermark_in_use(watermark[port]);
  endfunction

  function int timeout_used(int port);
    return timeout_in_use(timeout[port]);
  endfunction

endclass
