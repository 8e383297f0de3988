`timescale 1ns/1ps

module mle_tb_ahb (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] BUSY   = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ    = 2'b11;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        foreign_wait;             // wait states of another slave, for an unselected transfer
    bit [31:0] rdata;
    bit        error;
    realtime   end_time;
  } op_t;

  op_t     ops[$];
  int      errors;
  realtime drive_delay;

  // Responses are captured by an always block at the edge, because a task
  // resuming on the same edge can see the slave's new outputs.
  bit        sampled_hready;
  bit        sampled_hreadyout;
  bit        sampled_hresp;
  bit [31:0] sampled_hrdata;
  realtime   edge_time;

  always @(posedge hclk) begin
    edge_time = $realtime;
    sampled_hready = hready;
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;
  end

  // Data phase owner: 0 none, 1 this slave, 2 another slave
  int dp_owner;
  int foreign_left;

  assign hready = (dp_owner == 2) ? (foreign_left == 0) : (dp_owner == 1) ? hreadyout : 1'b1;

  initial begin
    errors = 0;
    drive_delay = 0.25;
    dp_owner = 0;
    foreign_left = 0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
  end

  // QUEUEING

  task automatic clear();
    ops.delete();
  endtask

  task automatic push(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'b010,
                      bit [1:0] trans = NONSEQ, bit sel = 1'b1, int foreign_wait = 0);
    op_t op;
    op.sel = sel;
    op.trans = trans;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.foreign_wait = foreign_wait;
    op.rdata = 0;
    op.error = 0;
    op.end_time = 0;
    ops.push_back(op);
  endtask

  task automatic violation(string text);
    $display("ERROR %t ahb: %s", $realtime, text);
    errors++;
  endtask

  task automatic drive_idle();
    hsel = $urandom_range(1);
    haddr = $urandom;
    htrans = IDLE;
    hwrite = $urandom_range(1);
    hsize = 3'b010;
  endtask

  // PIPELINED TRANSFERS

  // Callers hand their queue to this one process, because Verilator copies
  // a task that waits on a clock into every caller, and hundreds of copies
  // of the bus sequence make the bench slow to compile.
  bit run_request = 1'b0;
  bit prompt = 1'b0;

  task automatic run();
    run_request = 1'b1;
    wait (!run_request);
  endtask

  // Starts the first address phase in the current hclk cycle when called
  // before the drive point, so that it is sampled at the next edge
  task automatic run_prompt();
    prompt = 1'b1;
    run();
    prompt = 1'b0;
  endtask

  initial begin
    forever begin
      wait (run_request);
      transfer();
      run_request = 1'b0;
    end
  end

  // Runs the queued transfers back to back. Address phase signals change
  // after the edge, responses are sampled at the edge.
  task automatic transfer();
    int next;
    int ap;
    int dp;
    int dp_cycles;
    bit ready;
    realtime lead;
    next = 0;
    ap = -1;
    dp = -1;
    dp_cycles = 0;
    lead = $realtime - edge_time;
    if (!prompt || lead >= drive_delay - 0.01) begin
      @(posedge hclk);
      lead = 0;
    end
    forever begin
      #(drive_delay - 0.01 - lead);
      lead = 0;
      if (dp >= 0 && ops[dp].write && ops[dp].sel)
        hwdata = ops[dp].wdata;
      else
        hwdata = $urandom;
      if (ap < 0 && next < ops.size()) begin
        ap = next;
        next++;
        hsel = ops[ap].sel;
        haddr = ops[ap].addr;
        htrans = ops[ap].trans;
        hwrite = ops[ap].write;
        hsize = ops[ap].size;
      end
      else if (ap < 0) begin
        drive_idle();
      end
      if (ap < 0 && dp < 0)
        break;

      @(posedge hclk);
      #(0.01);
      ready = sampled_hready;
      if (dp >= 0 && dp_owner == 1) begin
        dp_cycles++;
        if (!sampled_hreadyout && !sampled_hresp)
          violation($sformatf("wait state on %h", ops[dp].addr));
        else if (!sampled_hreadyout && dp_cycles > 1)
          violation($sformatf("ERROR response on %h longer than two cycles", ops[dp].addr));
        else if (sampled_hreadyout) begin
          if (sampled_hresp && dp_cycles != 2)
            violation($sformatf("ERROR response on %h without its first cycle", ops[dp].addr));
          if (sampled_hresp && ops[dp].trans inside {IDLE, BUSY})
            violation($sformatf("ERROR response to an %s transfer", ops[dp].trans == IDLE ? "IDLE" : "BUSY"));
          ops[dp].rdata = sampled_hrdata;
          ops[dp].error = sampled_hresp;
          ops[dp].end_time = $realtime - 0.01;
          dp = -1;
          dp_owner = 0;
        end
      end
      else if (dp >= 0) begin
        if (foreign_left == 0) begin
          ops[dp].end_time = $realtime - 0.01;
          dp = -1;
          dp_owner = 0;
        end
        else begin
          foreign_left--;
        end
      end
      if (ready && ap >= 0) begin
        dp = ap;
        ap = -1;
        dp_cycles = 0;
        if (ops[dp].sel) begin
          dp_owner = 1;
        end
        else begin
          dp_owner = 2;
          foreign_left = ops[dp].foreign_wait;
        end
      end
    end
  endtask

endmodule
