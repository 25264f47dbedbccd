// ============================================================================
// hxu_mem.sv: memory partition, spinor and halo banks
// ============================================================================
module hxu_mem
  import hxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         wr_valid,
  input  logic         wr_cfg,
  input  logic [9:0]   wr_addr,
  input  logic [383:0] wr_data,
  output logic         wr_ready,

  input  logic         hrd_valid,
  input  logic [8:0]   hrd_addr,
  output logic         hrd_ready,
  output logic         hrd_rvalid,
  output logic [191:0] hrd_rdata,

  output logic         spn_x_valid,
  output logic         spn_x_face,
  output logic         spn_x_cfg,
  output logic         spn_x_epoch,
  output logic [8:0]   spn_x_index,
  output logic [383:0] spn_x_data,
  input  logic         spn_x_credit_p,
  input  logic         spn_x_credit_m,
  input  logic         ret_x_valid,
  input  logic         ret_x_link,
  input  logic [8:0]   ret_x_index,
  input  logic [191:0] ret_x_data,
  output logic         ret_x_credit,

  output logic         spn_y_valid,
  output logic         spn_y_face,
  output logic         spn_y_cfg,
  output logic         spn_y_epoch,
  output logic [8:0]   spn_y_index,
  output logic [383:0] spn_y_data,
  input  logic         spn_y_credit_p,
  input  logic         spn_y_credit_m,
  input  logic         ret_y_valid,
  input  logic         ret_y_link,
  input  logic [8:0]   ret_y_index,
  input  logic [191:0] ret_y_data,
  output logic         ret_y_credit,

  output logic         spn_z_valid,
  output logic         spn_z_face,
  output logic         spn_z_cfg,
  output logic         spn_z_epoch,
  output logic [8:0]   spn_z_index,
  output logic [383:0] spn_z_data,
  input  logic         spn_z_credit_p,
  input  logic         spn_z_credit_m,
  input  logic         ret_z_valid,
  input  logic         ret_z_link,
  input  logic [8:0]   ret_z_index,
  input  logic [191:0] ret_z_data,
  output logic         ret_z_credit,

  output logic         spn_t_valid,
  output logic         spn_t_face,
  output logic         spn_t_cfg,
  output logic         spn_t_epoch,
  output logic [8:0]   spn_t_index,
  output logic [383:0] spn_t_data,
  input  logic         spn_t_credit_p,
  input  logic         spn_t_credit_m,
  input  logic         ret_t_valid,
  input  logic         ret_t_link,
  input  logic [8:0]   ret_t_index,
  input  logic [191:0] ret_t_data,
  output logic         ret_t_credit,

  input  logic [191:0] ft_x_in,
  output logic [191:0] ft_x_out,
  input  logic [191:0] ft_y_in,
  output logic [191:0] ft_y_out,
  input  logic [191:0] ft_z_in,
  output logic [191:0] ft_z_out,
  input  logic [191:0] ft_t_in,
  output logic [191:0] ft_t_out,

  input  logic [7:0]   evt_link_reset,
  input  logic [7:0]   sts_link_acked,
  input  logic [15:0]  sts_link_partner,
  input  logic [7:0]   sts_link_heard,
  output logic [23:0]  sts_link_position,
  output logic [7:0]   evt_link_lost,
  output logic         evt_done
);

  localparam int SLICES = 3;

  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // The return queues and halo write arbiters leave their entries to drain
  // for RET_DRAIN_CYCLES edges of a reset before they clear. Every flit that
  // a link has acknowledged is on that path, and 16 entries to one bank take
  // 16 of those edges. The history has no reset, so that it fills with the
  // reset level from any start.
  logic [RET_DRAIN_CYCLES-1:0] reset_history;
  logic                        drain_rst_n;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[RET_DRAIN_CYCLES-2:0], rst_n};
    drain_rst_n <= rst_n | (|reset_history);
  end

  // ==========================================================================
  // Dimension buses
  // ==========================================================================
  logic [3:0][1:0]   spn_credit;
  logic [3:0]        ret_valid;
  logic [3:0]        ret_link;
  logic [3:0][8:0]   ret_index;
  logic [3:0][191:0] ret_data;
  logic [3:0]        ret_credit;

  logic [3:0]        spn_valid_q;
  logic [3:0]        spn_face_q;
  logic [3:0]        spn_cfg_q;
  logic [3:0]        spn_epoch_q;
  logic [3:0][8:0]   spn_index_q;
  logic [3:0][383:0] spn_data;

  assign spn_credit[DIM_X] = {spn_x_credit_m, spn_x_credit_p};
  assign spn_credit[DIM_Y] = {spn_y_credit_m, spn_y_credit_p};
  assign spn_credit[DIM_Z] = {spn_z_credit_m, spn_z_credit_p};
  assign spn_credit[DIM_T] = {spn_t_credit_m, spn_t_credit_p};

  assign ret_valid = {ret_t_valid, ret_z_valid, ret_y_valid, ret_x_valid};
  assign ret_link = {ret_t_link, ret_z_link, ret_y_link, ret_x_link};
  assign ret_index = {ret_t_index, ret_z_index, ret_y_index, ret_x_index};
  assign ret_data = {ret_t_data, ret_z_data, ret_y_data, ret_x_data};

  assign {ret_t_credit, ret_z_credit, ret_y_credit, ret_x_credit} = ret_credit;

  assign spn_x_valid = spn_valid_q[DIM_X];
  assign spn_x_face = spn_face_q[DIM_X];
  assign spn_x_cfg = spn_cfg_q[DIM_X];
  assign spn_x_epoch = spn_epoch_q[DIM_X];
  assign spn_x_index = spn_index_q[DIM_X];
  assign spn_x_data = spn_data[DIM_X];

  assign spn_y_valid = spn_valid_q[DIM_Y];
  assign spn_y_face = spn_face_q[DIM_Y];
  assign spn_y_cfg = spn_cfg_q[DIM_Y];
  assign spn_y_epoch = spn_epoch_q[DIM_Y];
  assign spn_y_index = spn_index_q[DIM_Y];
  assign spn_y_data = spn_data[DIM_Y];

  assign spn_z_valid = spn_valid_q[DIM_Z];
  assign spn_z_face = spn_face_q[DIM_Z];
  assign spn_z_cfg = spn_cfg_q[DIM_Z];
  assign spn_z_epoch = spn_epoch_q[DIM_Z];
  assign spn_z_index = spn_index_q[DIM_Z];
  assign spn_z_data = spn_data[DIM_Z];

  assign spn_t_valid = spn_valid_q[DIM_T];
  assign spn_t_face = spn_face_q[DIM_T];
  assign spn_t_cfg = spn_cfg_q[DIM_T];
  assign spn_t_epoch = spn_epoch_q[DIM_T];
  assign spn_t_index = spn_index_q[DIM_T];
  assign spn_t_data = spn_data[DIM_T];

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [3:0][1:0] credit_q;
  logic [7:0]      link_reset_q;
  logic [7:0]      link_acked_q;
  logic [7:0]      link_heard_q;
  logic [15:0]     link_partner_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      link_reset_q <= '0;
      link_acked_q <= '0;
      link_heard_q <= '0;
    end else begin
      credit_q <= spn_credit;
      link_reset_q <= evt_link_reset;
      link_acked_q <= sts_link_acked;
      link_heard_q <= sts_link_heard;
    end
  end

  always_ff @(posedge core_clk) begin
    link_partner_q <= sts_link_partner;
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic         head_valid;
  logic         head_cfg;
  logic [9:0]   head_addr;
  logic [383:0] head_data;
  logic         head_pop;

  hxu_mem_chan #(
    .WIDTH(1 + SITE_BITS + SPINOR_BITS)
  ) u_write (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (wr_valid),
    .in_data   ({wr_cfg, wr_addr, wr_data}),
    .in_ready  (wr_ready),
    .head_valid(head_valid),
    .head_data ({head_cfg, head_addr, head_data}),
    .pop       (head_pop)
  );

  // Packet decode
  logic       is_face_reg;
  logic       is_receive_count;
  logic       is_exchange_count;
  logic       is_mask0;
  logic       is_mask1;
  logic       is_start;
  logic       is_forward;
  logic       busy;
  logic       start_go;
  logic       apply_cfg;
  logic [7:0] start_mask;
  logic [7:0] start_include;
  logic [7:0] start_epoch;
  logic [7:0] start_parity;

  assign is_face_reg = (head_addr[9:7] == 3'd0) && (head_addr[3:0] <= FACE_REG_SEND_COUNT);
  assign is_receive_count = (head_addr[9:7] == 3'd0) && (head_addr[3:0] == FACE_REG_RECEIVE_COUNT);
  assign is_exchange_count = (head_addr[9:7] == 3'd0) && (head_addr[3:0] == FACE_REG_EXCHANGE_COUNT);
  assign is_mask0 = head_addr == CFG_BANK_MASK0;
  assign is_mask1 = head_addr == CFG_BANK_MASK1;
  assign is_start = head_addr == CFG_START;
  assign is_forward = head_addr[9:8] == CFG_LINK_BASE[9:8];

  // A start waits at the head until the previous exchange is done.
  assign head_pop = head_valid & ~(head_cfg & is_start & busy);
  assign apply_cfg = head_pop & head_cfg;
  assign start_go = apply_cfg & is_start;
  assign start_mask = head_data[7:0];

  // Bank masks
  logic [7:0] bank_mask0_q;
  logic [7:0] bank_mask1_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_mask0_q <= BANK_MASK0_RESET;
      bank_mask1_q <= BANK_MASK1_RESET;
    end else begin
      if (apply_cfg && is_mask0) begin
        bank_mask0_q <= head_data[7:0];
      end
      if (apply_cfg && is_mask1) begin
        bank_mask1_q <= head_data[7:0];
      end
    end
  end

  // Spinor write
  logic       write_go;
  logic [1:0] write_bank;

  assign write_go = head_pop & ~head_cfg;
  assign write_bank[0] = head_addr[0] ^ (^(head_addr[9:2] & bank_mask0_q));
  assign write_bank[1] = head_addr[1] ^ (^(head_addr[9:2] & bank_mask1_q));

  // ==========================================================================
  // Forwarded configuration
  // ==========================================================================
  // A packet for a link partition holds its bus for one cycle: the generator of
  // that dimension is kept from issuing at the edge the packet is taken, so no
  // read data lands in the spn register together with it.
  logic [3:0]       forward_go;
  logic [3:0]       forward_q;
  logic [3:0][5:0]  forward_reg_q;
  logic [3:0][15:0] forward_value_q;

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_forward
    logic [15:0] start_value;

    assign start_value = {10'd0, start_parity[2*dim+1], start_parity[2*dim], start_epoch[2*dim+1],
                          start_include[2*dim+1], start_epoch[2*dim], start_include[2*dim]};
    assign forward_go[dim] = (apply_cfg && is_forward && (head_addr[7:6] == 2'(dim)))
                             || (start_go && (start_mask[2*dim +: 2] != 2'b00));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        forward_q[dim] <= 1'b0;
      end else begin
        forward_q[dim] <= forward_go[dim];
      end
    end

    always_ff @(posedge core_clk) begin
      if (forward_go[dim]) begin
        forward_reg_q[dim] <= is_start ? LINK_REG_START[5:0] : head_addr[5:0];
        forward_value_q[dim] <= is_start ? start_value : head_data[15:0];
      end
    end
  end

  // ==========================================================================
  // Address generators
  // ==========================================================================
  logic [3:0][1:0]      gen_valid;
  logic [3:0][1:0][1:0] gen_bank;
  logic [3:0][1:0][7:0] gen_word;
  logic [3:0][1:0][8:0] gen_index;
  logic [3:0]           gen_prefer;
  logic [3:0]           gen_urgent;
  logic [3:0][1:0]      gen_grant;
  logic [7:0]           face_finished;
  logic [7:0]           face_stop;
  logic [7:0]           face_sending;

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_gen
    hxu_mem_gen u_gen (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .cfg_write (apply_cfg && is_face_reg && (head_addr[6:5] == 2'(dim))),
      .cfg_face  (head_addr[4]),
      .cfg_reg   (head_addr[3:0]),
      .cfg_value (head_data[9:0]),
      .bank_mask0(bank_mask0_q),
      .bank_mask1(bank_mask1_q),
      .restart   ({2{start_go}} & start_include[2*dim +: 2]),
      .stop      (face_stop[2*dim +: 2]),
      .credit    (credit_q[dim]),
      .inhibit   (forward_go[dim]),
      .req_valid (gen_valid[dim]),
      .req_bank  (gen_bank[dim]),
      .req_word  (gen_word[dim]),
      .req_index (gen_index[dim]),
      .req_prefer(gen_prefer[dim]),
      .req_urgent(gen_urgent[dim]),
      .grant     (gen_grant[dim]),
      .finished  (face_finished[2*dim +: 2]),
      .sending   (face_sending[2*dim +: 2])
    );
  end

  // ==========================================================================
  // Spinor bank arbiter
  // ==========================================================================
  // Each generator offers both faces. A bank serves a fabric write first,
  // then preferred faces that run low on staged work, then other preferred
  // faces, then the other faces, round robin within each class. A generator
  // that wins with both faces keeps its preferred one, and the other bank
  // stays idle that cycle.
  logic [3:0][3:0] bank_grant;
  logic [3:0][3:0] bank_face;
  logic [3:0]      bank_primary;
  logic [3:0][3:0] read_grant;
  logic [3:0]      primary_won;
  logic [3:0]      spinor_ce;
  logic [3:0]      spinor_we;
  logic [3:0][7:0] spinor_addr;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_here;
    logic [3:0] primary;
    logic [3:0] alternate;
    logic [3:0] urgent;
    logic [3:0] request;

    assign write_here = write_go && (write_bank == 2'(bank));

    for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_request
      logic hit_p;
      logic hit_m;

      assign hit_p = gen_valid[dim][0] && (gen_bank[dim][0] == 2'(bank));
      assign hit_m = gen_valid[dim][1] && (gen_bank[dim][1] == 2'(bank));
      assign primary[dim] = gen_prefer[dim] ? hit_m : hit_p;
      assign alternate[dim] = gen_prefer[dim] ? hit_p : hit_m;
      assign bank_face[bank][dim] = primary[dim] ? gen_prefer[dim] : ~gen_prefer[dim];
    end

    assign urgent = primary & gen_urgent;
    assign bank_primary[bank] = |primary;

    always_comb begin
      if (|urgent) begin
        request = urgent;
      end else if (bank_primary[bank]) begin
        request = primary;
      end else begin
        request = alternate;
      end
    end

    hxu_mem_arb u_arb (
      .clk    (core_clk),
      .rst_n  (rst_n),
      .enable (~write_here),
      .request(request),
      .grant  (bank_grant[bank])
    );

    always_comb begin
      spinor_addr[bank] = head_addr[9:2];
      for (int dim = 0; dim < NUM_DIMS; dim++) begin
        if (bank_grant[bank][dim]) begin
          spinor_addr[bank] = gen_word[dim][bank_face[bank][dim]];
        end
      end
    end

    assign spinor_ce[bank] = write_here | (|read_grant[bank]);
    assign spinor_we[bank] = write_here;
  end

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_won
    assign primary_won[dim] = |{bank_grant[3][dim] & bank_primary[3], bank_grant[2][dim] & bank_primary[2],
                                bank_grant[1][dim] & bank_primary[1], bank_grant[0][dim] & bank_primary[0]};

    for (genvar bank = 0; bank < 4; bank++) begin : g_read
      assign read_grant[bank][dim] = bank_grant[bank][dim] & (bank_primary[bank] | ~primary_won[dim]);
    end
  end

  // Read issue, registered with the crossbar select
  logic [7:0]      epoch;
  logic [3:0][3:0] read_select_q;
  logic [3:0]      read_valid_q;
  logic [3:0]      read_face_q;
  logic [3:0]      read_epoch_q;
  logic [3:0][8:0] read_index_q;

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_issue
    logic [3:0] granted;
    logic       face;

    assign granted = {read_grant[3][dim], read_grant[2][dim], read_grant[1][dim], read_grant[0][dim]};
    assign face = primary_won[dim] ? gen_prefer[dim] : ~gen_prefer[dim];
    assign gen_grant[dim][0] = (|granted) & ~face;
    assign gen_grant[dim][1] = (|granted) & face;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_valid_q[dim] <= 1'b0;
        read_select_q[dim] <= '0;
      end else begin
        read_valid_q[dim] <= |granted;
        read_select_q[dim] <= granted;
      end
    end

    always_ff @(posedge core_clk) begin
      if (|granted) begin
        read_face_q[dim] <= face;
        read_epoch_q[dim] <= epoch[2*dim + int'(face)];
        read_index_q[dim] <= gen_index[dim][face];
      end
    end
  end

  // ==========================================================================
  // Spn output registers
  // ==========================================================================
  logic [3:0][15:0] spn_cfg_word;

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_spn
    assign spn_cfg_word[dim] = forward_q[dim] ? forward_value_q[dim] : 16'd0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        spn_valid_q[dim] <= 1'b0;
        spn_cfg_q[dim] <= 1'b0;
      end else begin
        spn_valid_q[dim] <= read_valid_q[dim] | forward_q[dim];
        spn_cfg_q[dim] <= forward_q[dim];
      end
    end

    always_ff @(posedge core_clk) begin
      if (forward_q[dim]) begin
        spn_face_q[dim] <= 1'b0;
        spn_epoch_q[dim] <= 1'b0;
        spn_index_q[dim] <= {3'd0, forward_reg_q[dim]};
      end else if (read_valid_q[dim]) begin
        spn_face_q[dim] <= read_face_q[dim];
        spn_epoch_q[dim] <= read_epoch_q[dim];
        spn_index_q[dim] <= read_index_q[dim];
      end
    end
  end

  // ==========================================================================
  // Return path
  // ==========================================================================
  logic [3:0]        ret_head_valid;
  logic [3:0]        ret_head_link;
  logic [3:0][1:0]   ret_head_bank;
  logic [3:0][6:0]   ret_head_word;
  logic [3:0][191:0] ret_head_data;
  logic [3:0]        ret_grant;

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_ret
    hxu_mem_ret u_ret (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .drain_rst_n(drain_rst_n),
      .ret_valid (ret_valid[dim]),
      .ret_link  (ret_link[dim]),
      .ret_index (ret_index[dim]),
      .ret_data  (ret_data[dim]),
      .ret_credit(ret_credit[dim]),
      .head_valid(ret_head_valid[dim]),
      .head_link (ret_head_link[dim]),
      .head_bank (ret_head_bank[dim]),
      .head_word (ret_head_word[dim]),
      .head_data (ret_head_data[dim]),
      .grant     (ret_grant[dim])
    );
  end

  // ==========================================================================
  // Halo write arbiter
  // ==========================================================================
  logic [3:0][3:0]   halo_grant;
  logic [3:0]        halo_write_q;
  logic [3:0][6:0]   halo_word_q;
  logic [3:0][2:0]   halo_link_q;
  logic [3:0][191:0] halo_data_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_halo_write
    logic [3:0] request;

    for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_request
      assign request[dim] = ret_head_valid[dim] && (ret_head_bank[dim] == 2'(bank));
    end

    hxu_mem_arb u_arb (
      .clk    (core_clk),
      .rst_n  (drain_rst_n),
      .enable (1'b1),
      .request(request),
      .grant  (halo_grant[bank])
    );

    always_ff @(posedge core_clk) begin
      if (!drain_rst_n) begin
        halo_write_q[bank] <= 1'b0;
      end else begin
        halo_write_q[bank] <= |halo_grant[bank];
      end
    end

    always_ff @(posedge core_clk) begin
      for (int dim = 0; dim < NUM_DIMS; dim++) begin
        if (halo_grant[bank][dim]) begin
          halo_word_q[bank] <= ret_head_word[dim];
          halo_link_q[bank] <= {2'(dim), ret_head_link[dim]};
          halo_data_q[bank] <= ret_head_data[dim];
        end
      end
    end
  end

  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_ret_grant
    assign ret_grant[dim] = halo_grant[0][dim] | halo_grant[1][dim] | halo_grant[2][dim]
                            | halo_grant[3][dim];
  end

  // Halo writes by link, counted at the SRAM capture
  logic [7:0] halo_written;

  always_comb begin
    halo_written = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (halo_write_q[bank]) begin
        halo_written[halo_link_q[bank]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Halo read channel
  // ==========================================================================
  logic       read_head_valid;
  logic [8:0] read_head_slot;
  logic [1:0] read_bank;
  logic       read_go;
  logic [3:0] halo_read_select_q;
  logic       halo_read_q;

  hxu_mem_chan #(
    .WIDTH(SLOT_BITS)
  ) u_read (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (hrd_valid),
    .in_data   (hrd_addr),
    .in_ready  (hrd_ready),
    .head_valid(read_head_valid),
    .head_data (read_head_slot),
    .pop       (read_go)
  );

  assign read_bank = read_head_slot[1:0] ^ read_head_slot[3:2] ^ read_head_slot[5:4]
                     ^ read_head_slot[7:6] ^ {1'b0, read_head_slot[8]};

  // Halo writes hold the bank
  assign read_go = read_head_valid & ~halo_write_q[read_bank];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      halo_read_q <= 1'b0;
      halo_read_select_q <= '0;
      hrd_rvalid <= 1'b0;
    end else begin
      halo_read_q <= read_go;
      halo_read_select_q <= {4{read_go}} & (4'b0001 << read_bank);
      hrd_rvalid <= halo_read_q;
    end
  end

  logic [3:0]      halo_ce;
  logic [3:0][6:0] halo_addr;

  for (genvar bank = 0; bank < 4; bank++) begin : g_halo_port
    assign halo_ce[bank] = halo_write_q[bank] | (read_go && (read_bank == 2'(bank)));
    assign halo_addr[bank] = halo_write_q[bank] ? halo_word_q[bank] : read_head_slot[8:2];
  end

  // ==========================================================================
  // Exchange tracker
  // ==========================================================================
  logic [23:0] position;

  hxu_mem_track u_track (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cfg_write       (apply_cfg && is_receive_count),
    .count_write     (apply_cfg && is_exchange_count),
    .cfg_link        (head_addr[6:4]),
    .cfg_value       (head_data[9:0]),
    .start           (start_go),
    .start_mask      (start_mask),
    .start_include   (start_include),
    .start_epoch     (start_epoch),
    .start_parity    (start_parity),
    .halo_write      (halo_written),
    .finished        (face_finished),
    .sending         (face_sending),
    .acked           (link_acked_q),
    .link_reset      (link_reset_q),
    .heard           (link_heard_q),
    .partner_position(link_partner_q),
    .busy            (busy),
    .epoch           (epoch),
    .stop            (face_stop),
    .position        (position),
    .evt_lost        (evt_link_lost),
    .evt_done        (evt_done)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sts_link_position <= '0;
    end else begin
      sts_link_position <= position;
    end
  end

  // ==========================================================================
  // Bank columns
  // ==========================================================================
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [3:0][15:0]  cfg_word;
    logic [3:0][127:0] slice_spn;
    logic [3:0][63:0]  slice_halo_wdata;

    assign cfg_word = (slice == 0) ? spn_cfg_word : '0;

    for (genvar bank = 0; bank < 4; bank++) begin : g_wdata
      assign slice_halo_wdata[bank] = halo_data_q[bank][64*slice +: 64];
    end

    hxu_mem_slice u_slice (
      .clk         (core_clk),
      .spinor_ce   (spinor_ce),
      .spinor_we   (spinor_we),
      .spinor_addr (spinor_addr),
      .spinor_wdata(head_data[128*slice +: 128]),
      .spn_select  (read_select_q),
      .spn_cfg_word(cfg_word),
      .spn_data    (slice_spn),
      .halo_ce     (halo_ce),
      .halo_we     (halo_write_q),
      .halo_addr   (halo_addr),
      .halo_wdata  (slice_halo_wdata),
      .halo_select (halo_read_select_q),
      .halo_rdata  (hrd_rdata[64*slice +: 64])
    );

    for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_spn_slice
      assign spn_data[dim][128*slice +: 128] = slice_spn[dim];
    end
  end

  // ==========================================================================
  // Feedthrough repeaters
  // ==========================================================================
  // The top routes the far bus bits across the partition and drives them
  // again here, half way. No register, so the buses keep their latency.
  for (genvar lane = 0; lane < 192; lane++) begin : g_ft
    hxu_repeater u_ft_x (.in(ft_x_in[lane]), .out(ft_x_out[lane]));
    hxu_repeater u_ft_y (.in(ft_y_in[lane]), .out(ft_y_out[lane]));
    hxu_repeater u_ft_z (.in(ft_z_in[lane]), .out(ft_z_out[lane]));
    hxu_repeater u_ft_t (.in(ft_t_in[lane]), .out(ft_t_out[lane]));
  end

endmodule
