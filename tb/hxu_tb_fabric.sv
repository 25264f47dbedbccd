// ============================================================================
// hxu_tb_fabric.sv: fabric write and read driver with checks
// ============================================================================
module hxu_tb_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  int           edge_count,

  output logic         wr_valid,
  output logic         wr_cfg,
  output logic [9:0]   wr_addr,
  output logic [383:0] wr_data,
  input  logic         wr_ready,

  output logic         rd_valid,
  output logic [8:0]   rd_addr,
  input  logic         rd_ready,
  input  logic         rd_rvalid,
  input  logic [191:0] rd_rdata,

  input  int           write_gap,
  input  int           read_gap,
  input  logic         hold_in_reset,
  input  logic         count_mismatches,

  output int           writes_done,
  output int           writes_pending,
  output int           last_write_edge,
  output int           starts_done,
  output int           start_edge,
  output int           reads_done,
  output int           reads_pending,
  output int           returns,
  output int           last_read_edge,
  output int           last_return_edge,
  output int           writes_discarded,
  output int           reads_discarded,
  output int           read_mismatches,
  output int           errors
);

  import hxu_pkg::*;

  typedef struct packed {
    logic         cfg;
    logic [9:0]   addr;
    logic [383:0] data;
  } write_t;

  typedef struct packed {
    logic [8:0]   slot;
    logic         check;
    logic [191:0] expected;
  } read_t;

  write_t write_queue [$];
  read_t  read_queue [$];
  read_t  in_flight [$];
  int     write_wait;
  int     read_wait;
  int     write_edge;
  int     read_edge;

  initial begin
    wr_valid = 1'b0;
    wr_cfg = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    rd_valid = 1'b0;
    rd_addr = '0;
    write_wait = 0;
    read_wait = 0;
    writes_done = 0;
    writes_pending = 0;
    last_write_edge = 0;
    starts_done = 0;
    start_edge = 0;
    reads_done = 0;
    reads_pending = 0;
    returns = 0;
    last_read_edge = 0;
    last_return_edge = 0;
    writes_discarded = 0;
    reads_discarded = 0;
    read_mismatches = 0;
    errors = 0;
  end

  // ==========================================================================
  // Requests from the test
  // ==========================================================================
  task automatic push_write(input logic cfg, input logic [9:0] addr, input logic [383:0] data);
    write_queue.push_back({cfg, addr, data});
  endtask

  task automatic push_read(input logic [8:0] slot, input logic check, input logic [191:0] expected);
    read_queue.push_back({slot, check, expected});
  endtask

  task automatic flush();
    write_queue.delete();
    read_queue.delete();
  endtask

  // ==========================================================================
  // Write channel
  // ==========================================================================
  // Held in reset, a request stays valid until the unit takes it, and one
  // taken while the reset is sampled low is counted as discarded.
  always @(posedge clk) begin
    write_edge = edge_count + 1;
    if (!rst_n && !hold_in_reset) begin
      if (wr_valid && wr_ready) begin
        writes_discarded <= writes_discarded + 1;
      end
      write_queue.delete();
      wr_valid <= 1'b0;
      write_wait = 0;
    end else begin
      if (wr_valid && wr_ready) begin
        void'(write_queue.pop_front());
        if (!rst_n) begin
          writes_discarded <= writes_discarded + 1;
        end else begin
          writes_done <= writes_done + 1;
          last_write_edge <= write_edge;
          if (wr_cfg && wr_addr == CFG_START) begin
            starts_done <= starts_done + 1;
            start_edge <= write_edge;
          end
        end
        write_wait = write_gap;
      end
      if (write_wait > 0) begin
        write_wait--;
        wr_valid <= 1'b0;
      end else if (write_queue.size() > 0) begin
        wr_valid <= 1'b1;
        wr_cfg <= write_queue[0].cfg;
        wr_addr <= write_queue[0].addr;
        wr_data <= write_queue[0].data;
      end else begin
        wr_valid <= 1'b0;
      end
    end
    writes_pending <= write_queue.size();
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  // An rvalid sampled at the reset edge itself still carries data, so it is
  // checked before the reads in flight are dropped.
  always @(posedge clk) begin
    read_edge = edge_count + 1;
    if (rd_rvalid) begin
      if (in_flight.size() == 0) begin
        $error("fabric: rvalid with no read outstanding at edge %0d", read_edge);
        errors <= errors + 1;
      end else begin
        if (in_flight[0].check && rd_rdata !== in_flight[0].expected) begin
          if (count_mismatches) begin
            $display("fabric: halo slot %0d read %h, expected %h at edge %0d", in_flight[0].slot,
                     rd_rdata, in_flight[0].expected, read_edge);
            read_mismatches <= read_mismatches + 1;
          end else begin
            $error("fabric: halo slot %0d read %h, expected %h at edge %0d", in_flight[0].slot,
                   rd_rdata, in_flight[0].expected, read_edge);
            errors <= errors + 1;
          end
        end
        void'(in_flight.pop_front());
        returns <= returns + 1;
        last_return_edge <= read_edge;
      end
    end
    if (!rst_n) begin
      in_flight.delete();
    end
    if (!rst_n && !hold_in_reset) begin
      if (rd_valid && rd_ready) begin
        reads_discarded <= reads_discarded + 1;
      end
      read_queue.delete();
      rd_valid <= 1'b0;
      read_wait = 0;
    end else begin
      if (rd_valid && rd_ready) begin
        if (!rst_n) begin
          void'(read_queue.pop_front());
          reads_discarded <= reads_discarded + 1;
        end else begin
          in_flight.push_back(read_queue.pop_front());
          reads_done <= reads_done + 1;
          last_read_edge <= read_edge;
        end
        read_wait = read_gap;
      end
      if (read_wait > 0) begin
        read_wait--;
        rd_valid <= 1'b0;
      end else if (read_queue.size() > 0) begin
        rd_valid <= 1'b1;
        rd_addr <= read_queue[0].slot;
      end else begin
        rd_valid <= 1'b0;
      end
    end
    reads_pending <= read_queue.size() + in_flight.size();
  end

endmodule
