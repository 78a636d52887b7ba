// Shared builder of the length-limited canonical Huffman codes of the lanes.
module fpc_code_builder #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic [LANES-1:0]    snap_we,
  input  logic [LANES*5-1:0]  snap_addr,
  input  logic [LANES*46-1:0] snap_data,
  input  logic [LANES-1:0]    snap_done,
  input  logic [LANES-1:0]    bank_free,
  output logic [LANES-1:0]    bank_we,
  output logic [5:0]          bank_addr,
  output logic [3:0]          bank_len,
  output logic [14:0]         bank_code,
  output logic [LANES-1:0]    bank_done
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [3:0] {
    BUILD_IDLE,
    BUILD_LOAD,
    BUILD_SORT,
    BUILD_TREE_START,
    BUILD_TREE_PICK_FIRST,
    BUILD_TREE_REFILL_FIRST,
    BUILD_TREE_PICK_SECOND,
    BUILD_TREE_REFILL_SECOND,
    BUILD_DEPTH_POINTER,
    BUILD_DEPTH_WRITE,
    BUILD_COUNT,
    BUILD_LIMIT_CHECK,
    BUILD_LIMIT_UPDATE,
    BUILD_ASSIGN_LOAD,
    BUILD_ASSIGN,
    BUILD_DONE
  } build_state_t;

  typedef enum logic [2:0] {
    DELIVER_IDLE,
    DELIVER_BASE,
    DELIVER_SEND,
    DELIVER_DRAIN,
    DELIVER_FINISH
  } deliver_state_t;

  build_state_t         build_state;
  logic                 loading;        // build_state is BUILD_LOAD
  logic                 sorting;        // build_state is BUILD_SORT
  deliver_state_t       deliver_state;
  logic [LANE_BITS-1:0] work_lane;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] deliver_lane;
  logic [LANES-1:0]     snapshot_pending;
  logic [LANES-1:0]     code_valid;

  // STORAGE ON THE GATED CLOCK
  logic [15:0] weight [64];             // weights, parent pointers, depths, then counts per length
  logic [5:0]  symbol [64];
  logic [3:0]  code_length [LANES][64];
  logic [6:0]  length_count [LANES][15];
  logic [14:0] next_code [15];

  logic gated_clk;
  logic gate_enable;

  assign gate_enable = (build_state != BUILD_IDLE) | (deliver_state != DELIVER_IDLE);

  fpc_clock_gate u_builder_cg (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // SNAPSHOT BANKS
  // The histogram sends its words in address order, so each bank shifts them in behind its own clock
  // gate and needs neither an address decode nor a hold path. The weight is taken as the count plus one.
  // A chunk holds at most 32,768 values, so every weight and every node sum fits 16 bits.
  logic [63:0][15:0] snapshot [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_snapshot
    logic              snapshot_clk;
    logic [63:0][15:0] lane_weights;

    fpc_clock_gate u_snapshot_cg (
      .clk(clk),
      .enable(snap_we[lane]),
      .test_mode(test_mode),
      .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      lane_weights <= {snap_data[lane*46 + 23 +: 16] + 16'd1, snap_data[lane*46 +: 16] + 16'd1, lane_weights[63:2]};
    end

    assign snapshot[lane] = lane_weights;
  end

  // LANE SELECTION
  logic [LANES-1:0]     build_candidate;
  logic                 build_start;
  logic [LANE_BITS-1:0] build_pick;

  assign build_candidate = snapshot_pending & ~code_valid;

  always_comb begin
    build_start = 1'b0;
    build_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (build_candidate[lane] && lane > int'(last_lane)) begin
        build_start = 1'b1;
        build_pick = LANE_BITS'(lane);
      end
    end
    if (!build_start) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (build_candidate[lane]) begin
          build_start = 1'b1;
          build_pick = LANE_BITS'(lane);
        end
      end
    end
  end

  // WORK ARRAY PORTS
  // The read address is registered, set by the step before the one that reads. A write is registered too and
  // reaches the array one cycle later, which keeps the read, the compare and the add off the enables of the
  // 64 entries. Only the length limit can read an entry in the cycle after its write, so only its reads and
  // its scan of the counts see the staged write.
  logic [5:0]  read_address;
  logic [15:0] read_data;
  logic [6:0]  read_data_latest;        // low bits, with the staged write
  logic        write_enable;
  logic [5:0]  write_address;
  logic [15:0] write_data;
  logic        staged_write;
  logic [5:0]  staged_address;
  logic [15:0] staged_data;

  assign read_data = weight[read_address];
  assign read_data_latest = (staged_write && staged_address == read_address) ? staged_data[6:0] : read_data[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_write <= 1'b0;
    end else begin
      staged_write <= write_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    staged_address <= write_address;
    staged_data <= write_data;
  end

  // SORT NETWORK
  // Odd-even transposition on the weights only, from symbol order, so equal weights keep symbol order.
  logic [5:0]  sort_round;
  logic [62:0] sort_greater;
  logic [62:0] sort_swap;

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      sort_greater[i] = weight[i] > weight[i + 1];
      sort_swap[i] = sort_greater[i] & ((i % 2) == int'(sort_round[0]));
    end
  end

  // TREE
  // The tree is built in place. Entries below node_index hold the internal nodes made so far, and an
  // internal node that has been taken keeps the index of its parent instead of its weight.
  logic [5:0]  root_index;
  logic [6:0]  leaf_index;
  logic [5:0]  node_index;
  logic [15:0] root_weight;
  logic [15:0] leaf_weight;
  logic [15:0] first_weight;
  logic [15:0] second_weight;
  logic [15:0] tree_sum;
  logic        popped_internal;
  logic        take_internal;
  logic [15:0] picked_weight;

  assign take_internal = (root_index < node_index) & (leaf_index[6] | (root_weight < leaf_weight));
  assign picked_weight = take_internal ? root_weight : leaf_weight;

  // The two picks only register their weights, and the node sum is added in the refill step after them, so
  // the compare and the add are a cycle apart.
  assign tree_sum = first_weight + second_weight;

  // DEPTHS AND COUNTS PER LENGTH
  // The number of leaves at depth d goes to entry 63 - d, which the scan of the internal nodes has
  // already passed. The length limit and the assignment read the counts from there.
  logic [5:0] scan_index;
  logic       scan_live;
  logic [6:0] scan_depth;
  logic [7:0] available;
  logic [6:0] used;
  logic [5:0] max_depth;
  logic       scan_match;
  logic [7:0] leaves_here;

  assign scan_match = scan_live & (read_data[6:0] == scan_depth);
  assign leaves_here = available - {1'b0, used};

  // LENGTH LIMIT
  logic [5:0]  limit_depth;
  logic [1:0]  limit_step;
  logic [5:0]  deepest;
  logic [6:0]  update_delta;
  logic [63:0] count_nonzero;
  logic [5:0]  deepest_below;

  always_comb begin
    deepest_below = '0;
    for (int d = 0; d < 64; d++) begin
      if (staged_write && staged_address == ~6'(d)) begin
        count_nonzero[d] = |staged_data[6:0];
      end else begin
        count_nonzero[d] = |weight[63 - d][6:0];
      end
      if (count_nonzero[d] && (d + 2 <= int'(limit_depth))) begin
        deepest_below = 6'(d);
      end
    end
  end

  always_comb begin
    case (limit_step)
      2'd0: update_delta = -7'd2;
      2'd1: update_delta = 7'd1;
      2'd2: update_delta = 7'd2;
      default: update_delta = -7'd1;
    endcase
  end

  // LENGTH ASSIGNMENT
  logic [5:0] assign_position;
  logic [3:0] assign_length;
  logic [6:0] assign_remaining;
  logic [5:0] assign_symbol;

  assign assign_symbol = symbol[assign_position];

  // WRITE SELECT
  // Depths and counts per length are read only in their low 7 bits, so they are incremented and updated in
  // 7 bits.
  always_comb begin
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    case (build_state)
      BUILD_TREE_PICK_FIRST,
      BUILD_TREE_PICK_SECOND: begin
        write_enable = take_internal;
        write_address = root_index;
        write_data = {10'd0, node_index};
      end
      BUILD_TREE_REFILL_SECOND: begin
        write_enable = 1'b1;
        write_address = node_index;
        write_data = (node_index == 6'd62) ? 16'd0 : tree_sum;
      end
      BUILD_DEPTH_WRITE: begin
        write_enable = 1'b1;
        write_address = node_index;
        write_data = {9'd0, read_data[6:0] + 7'd1};
      end
      BUILD_COUNT: begin
        write_enable = !scan_match;
        write_address = ~scan_depth[5:0];
        write_data = {8'd0, leaves_here};
      end
      BUILD_LIMIT_UPDATE: begin
        write_enable = 1'b1;
        write_address = read_address;
        write_data = {9'd0, read_data_latest + update_delta};
      end
      default: begin
      end
    endcase
  end

  // WORK ARRAY
  // Every entry takes one of five sources under select terms that never overlap, because no write is
  // staged while the array is loaded or sorted. The load and sort terms come from flags of their own
  // rather than from the state decode.
  logic [63:0] take_above;             // entry i takes entry i + 1
  logic [63:0] take_below;             // entry i takes entry i - 1
  logic [15:0] weight_next [64];
  logic [5:0]  symbol_next [64];

  assign take_above = sorting ? {1'b0, sort_swap} : '0;
  assign take_below = sorting ? {sort_swap, 1'b0} : '0;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic written;
      logic moved;

      written = staged_write && staged_address == 6'(i);
      moved = loading || take_above[i] || take_below[i];
      weight_next[i] = ({16{loading}} & snapshot[work_lane][i])
                     | ({16{take_above[i]}} & weight[(i + 1) % 64])
                     | ({16{take_below[i]}} & weight[(i + 63) % 64])
                     | ({16{written}} & staged_data)
                     | ({16{!(moved || written)}} & weight[i]);
      symbol_next[i] = ({6{loading}} & 6'(i))
                     | ({6{take_above[i]}} & symbol[(i + 1) % 64])
                     | ({6{take_below[i]}} & symbol[(i + 63) % 64])
                     | ({6{!moved}} & symbol[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    weight <= weight_next;
    symbol <= symbol_next;
  end

  // FINISHED CODE STORE
  always_ff @(posedge gated_clk) begin
    for (int length = 1; length < 16; length++) begin
      if (build_state == BUILD_ASSIGN_LOAD && assign_length == 4'(length)) begin
        length_count[work_lane][length - 1] <= read_data[6:0];
      end
    end
    if (build_state == BUILD_ASSIGN && assign_remaining != 7'd0) begin
      code_length[work_lane][assign_symbol] <= assign_length;
    end
  end

  // BUILD SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_IDLE;
      loading <= 1'b0;
      sorting <= 1'b0;
      work_lane <= '0;
      last_lane <= LANE_BITS'(LANES - 1);
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (build_start) begin
            work_lane <= build_pick;
            last_lane <= build_pick;
            loading <= 1'b1;
            build_state <= BUILD_LOAD;
          end
        end

        BUILD_LOAD: begin
          sort_round <= '0;
          loading <= 1'b0;
          sorting <= 1'b1;
          build_state <= BUILD_SORT;
        end

        BUILD_SORT: begin
          sort_round <= sort_round + 6'd1;
          if (sort_round == 6'd63) begin
            sorting <= 1'b0;
            root_index <= '0;
            leaf_index <= '0;
            node_index <= '0;
            read_address <= '0;
            build_state <= BUILD_TREE_START;
          end
        end

        BUILD_TREE_START: begin
          leaf_weight <= read_data;
          build_state <= BUILD_TREE_PICK_FIRST;
        end

        BUILD_TREE_PICK_FIRST: begin
          first_weight <= picked_weight;
          popped_internal <= take_internal;
          if (take_internal) begin
            root_index <= root_index + 6'd1;
            read_address <= root_index + 6'd1;
          end else begin
            leaf_index <= leaf_index + 7'd1;
            read_address <= leaf_index[5:0] + 6'd1;
          end
          build_state <= BUILD_TREE_REFILL_FIRST;
        end

        BUILD_TREE_REFILL_FIRST: begin
          if (popped_internal) begin
            root_weight <= read_data;
          end else begin
            leaf_weight <= read_data;
          end
          build_state <= BUILD_TREE_PICK_SECOND;
        end

        BUILD_TREE_PICK_SECOND: begin
          second_weight <= picked_weight;
          popped_internal <= take_internal;
          if (take_internal) begin
            root_index <= root_index + 6'd1;
            read_address <= root_index + 6'd1;
          end else begin
            leaf_index <= leaf_index + 7'd1;
            read_address <= leaf_index[5:0] + 6'd1;
          end
          build_state <= BUILD_TREE_REFILL_SECOND;
        end

        // The new node can be the head of the internal queue, which the read port cannot see yet.
        BUILD_TREE_REFILL_SECOND: begin
          if (popped_internal) begin
            root_weight <= read_data;
          end else begin
            leaf_weight <= read_data;
          end
          if (root_index == node_index) begin
            root_weight <= tree_sum;
          end
          node_index <= node_index + 6'd1;
          build_state <= BUILD_TREE_PICK_FIRST;
          if (node_index == 6'd62) begin
            node_index <= 6'd61;
            read_address <= 6'd61;
            build_state <= BUILD_DEPTH_POINTER;
          end
        end

        // The parent index read here is the address of the next read.
        BUILD_DEPTH_POINTER: begin
          read_address <= read_data[5:0];
          build_state <= BUILD_DEPTH_WRITE;
        end

        BUILD_DEPTH_WRITE: begin
          node_index <= node_index - 6'd1;
          read_address <= node_index - 6'd1;
          build_state <= BUILD_DEPTH_POINTER;
          if (node_index == 6'd0) begin
            scan_index <= 6'd62;
            read_address <= 6'd62;
            scan_live <= 1'b1;
            scan_depth <= '0;
            available <= 8'd1;
            used <= '0;
            build_state <= BUILD_COUNT;
          end
        end

        BUILD_COUNT: begin
          if (scan_match) begin
            used <= used + 7'd1;
            scan_index <= scan_index - 6'd1;
            read_address <= scan_index - 6'd1;
            if (scan_index == 6'd0) begin
              scan_live <= 1'b0;
            end
          end else begin
            if (leaves_here != 8'd0) begin
              max_depth <= scan_depth[5:0];
            end
            available <= {used, 1'b0};
            used <= '0;
            scan_depth <= scan_depth + 7'd1;
            if (used == 7'd0 && scan_depth >= 7'd15) begin
              limit_depth <= max_depth;
              read_address <= ~max_depth;
              build_state <= BUILD_LIMIT_CHECK;
              if (leaves_here != 8'd0) begin
                limit_depth <= scan_depth[5:0];
                read_address <= ~scan_depth[5:0];
              end
            end
          end
        end

        // Each update step reads and writes back the count of one depth, addressed a step ahead.
        BUILD_LIMIT_CHECK: begin
          limit_step <= '0;
          deepest <= deepest_below;
          if (limit_depth <= 6'd15) begin
            assign_position <= '0;
            assign_length <= 4'd15;
            read_address <= ~6'd15;
            build_state <= BUILD_ASSIGN_LOAD;
          end else if (read_data_latest == 7'd0) begin
            limit_depth <= limit_depth - 6'd1;
            read_address <= ~(limit_depth - 6'd1);
          end else begin
            build_state <= BUILD_LIMIT_UPDATE;
          end
        end

        BUILD_LIMIT_UPDATE: begin
          limit_step <= limit_step + 2'd1;
          case (limit_step)
            2'd0: read_address <= ~(limit_depth - 6'd1);
            2'd1: read_address <= ~(deepest + 6'd1);
            2'd2: read_address <= ~deepest;
            default: read_address <= ~limit_depth;
          endcase
          if (limit_step == 2'd3) begin
            build_state <= BUILD_LIMIT_CHECK;
          end
        end

        BUILD_ASSIGN_LOAD: begin
          assign_remaining <= read_data[6:0];
          build_state <= BUILD_ASSIGN;
        end

        BUILD_ASSIGN: begin
          if (assign_remaining != 7'd0) begin
            assign_remaining <= assign_remaining - 7'd1;
            assign_position <= assign_position + 6'd1;
          end else if (assign_length == 4'd1) begin
            build_state <= BUILD_DONE;
          end else begin
            assign_length <= assign_length - 4'd1;
            read_address <= ~{2'b00, assign_length - 4'd1};
            build_state <= BUILD_ASSIGN_LOAD;
          end
        end

        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // SNAPSHOT AND CODE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_pending <= '0;
      code_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (build_state == BUILD_LOAD && int'(work_lane) == lane) begin
          snapshot_pending[lane] <= 1'b0;
        end
        if (snap_done[lane]) begin
          snapshot_pending[lane] <= 1'b1;
        end
        if (build_state == BUILD_DONE && int'(work_lane) == lane) begin
          code_valid[lane] <= 1'b1;
        end
        if (deliver_state == DELIVER_FINISH && int'(deliver_lane) == lane) begin
          code_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // DELIVERY
  logic [LANES-1:0]     deliver_candidate;
  logic                 deliver_start;
  logic [LANE_BITS-1:0] deliver_pick;
  logic [3:0]           base_length;
  logic [14:0]          base_code;
  logic [5:0]           deliver_symbol;
  logic                 send_valid;
  logic [5:0]           send_symbol;
  logic [3:0]           send_length;
  logic [6:0]           base_count;       // count of length base_length
  logic [14:0]          send_code;

  always_comb begin
    send_code = '0;
    for (int length = 1; length < 16; length++) begin
      if (send_length == 4'(length)) begin
        send_code = next_code[length - 1];
      end
    end
  end

  assign deliver_candidate = code_valid & bank_free;

  always_comb begin
    deliver_start = 1'b0;
    deliver_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (deliver_candidate[lane]) begin
        deliver_start = 1'b1;
        deliver_pick = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_state <= DELIVER_IDLE;
      deliver_lane <= '0;
      send_valid <= 1'b0;
      bank_we <= '0;
      bank_done <= '0;
    end else begin
      bank_we <= '0;
      bank_done <= '0;
      send_valid <= 1'b0;
      case (deliver_state)
        // The count of each length is selected a cycle ahead, which keeps the lane and length selects off
        // the adder.
        DELIVER_IDLE: begin
          base_length <= 4'd1;
          base_code <= '0;
          base_count <= length_count[deliver_pick][0];
          if (deliver_start) begin
            deliver_lane <= deliver_pick;
            deliver_state <= DELIVER_BASE;
          end
        end

        DELIVER_BASE: begin
          base_code <= (base_code + 15'(base_count)) << 1;
          base_length <= base_length + 4'd1;
          for (int length = 1; length < 15; length++) begin
            if (base_length == 4'(length)) begin
              base_count <= length_count[deliver_lane][length];
            end
          end
          deliver_symbol <= '0;
          if (base_length == 4'd15) begin
            deliver_state <= DELIVER_SEND;
          end
        end

        DELIVER_SEND: begin
          send_valid <= 1'b1;
          send_symbol <= deliver_symbol;
          send_length <= code_length[deliver_lane][deliver_symbol];
          deliver_symbol <= deliver_symbol + 6'd1;
          if (deliver_symbol == 6'd63) begin
            deliver_state <= DELIVER_DRAIN;
          end
        end

        DELIVER_DRAIN: begin
          deliver_state <= DELIVER_FINISH;
        end

        default: begin
          bank_done[deliver_lane] <= 1'b1;
          deliver_state <= DELIVER_IDLE;
        end
      endcase

      if (send_valid) begin
        bank_we[deliver_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      bank_addr <= send_symbol;
      bank_len <= send_length;
      bank_code <= send_code;
    end
  end

  // CANONICAL CODEWORDS
  always_ff @(posedge gated_clk) begin
    for (int length = 1; length < 16; length++) begin
      if (deliver_state == DELIVER_BASE && base_length == 4'(length)) begin
        next_code[length - 1] <= base_code;
      end
      if (send_valid && send_length == 4'(length)) begin
        next_code[length - 1] <= send_code + 15'd1;
      end
    end
  end

endmodule
