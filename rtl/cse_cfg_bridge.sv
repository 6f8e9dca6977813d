module cse_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CONFIRM,
    CHECK,
    DONE,
    RESTART
  } cfg_state_t;

  cfg_state_t  state;
  logic [1:0]  confirm_count;
  logic        request_level;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_seen;
  logic        core_running;
  logic        running;
  logic        ack_reg;

  logic        request_seen;
  logic        busy;
  logic        withdrawn;
  logic        stale;
  logic        answer_level;
  logic [31:0] answer_data;

  // cfg side
  cse_sync #(.WIDTH(1), .STAGES(2)) answer_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (answer_level),
    .q     (answer_seen)
  );

  // A core reset clears this at once, so the answer to a transfer open across it is
  // never taken for its answer after the reset.
  cse_reset_sync u_core_running (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= core_running;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      confirm_count <= '0;
      request_level <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
      ack_reg <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_reg <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req && !answer_seen && running) begin
            request_level <= 1'b1;
            hold_write <= cfg_write;
            hold_addr <= cfg_addr;
            hold_wdata <= cfg_wdata;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!running) begin
            request_level <= 1'b0;
            state <= RESTART;
          end else if (answer_seen) begin
            cfg_rdata <= hold_write ? '0 : answer_data;
            confirm_count <= '0;
            state <= CONFIRM;
          end
        end
        // the answer must still be high in a sample taken after answer_data was copied, otherwise a core reset may have cleared it during the copy
        CONFIRM: begin
          if (!running) begin
            request_level <= 1'b0;
            state <= RESTART;
          end else if (!answer_seen) begin
            state <= WAIT;
          end else if (confirm_count == 2'd2) begin
            ack_reg <= core_running;
            request_level <= 1'b0;
            state <= CHECK;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end
        // Only ack_reg samples the unsynchronised core_running, so a reset at the edge
        // that raises cfg_ack gives one decision. Without the acknowledgement the
        // transfer starts again after the reset.
        CHECK: begin
          state <= ack_reg ? DONE : RESTART;
        end
        // cfg_req may still be high from the finished transfer at this edge
        DONE: begin
          state <= IDLE;
        end
        // the core side acts only on a request raised after its reset
        RESTART: begin
          if (running && !answer_seen) begin
            request_level <= 1'b1;
            state <= WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // gated so that no acknowledgment is seen in the cycle a cfg reset asserts
  assign cfg_ack = ack_reg && cfg_rst_n;

  // core side
  // not cleared by a core reset, so that a request from before the reset is seen
  cse_sync #(.WIDTH(1), .STAGES(2)) request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_seen)
  );

  // hold_* are stable whenever request_seen is high, so they are copied without synchronisers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      withdrawn <= 1'b0;
      stale <= 1'b1;
      core_req <= 1'b0;
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
      answer_level <= 1'b0;
      answer_data <= '0;
    end else begin
      core_req <= 1'b0;

      if (!request_seen) begin
        stale <= 1'b0;
      end

      if (request_seen && !stale && !busy && !answer_level) begin
        busy <= 1'b1;
        withdrawn <= 1'b0;
        core_req <= 1'b1;
        core_write <= hold_write;
        core_addr <= hold_addr;
        core_wdata <= hold_wdata;
      end

      // an access whose request was withdrawn by a cfg reset gets no answer, even if a new request is open by then
      if (busy && !request_seen) begin
        withdrawn <= 1'b1;
      end

      if (core_ack) begin
        busy <= 1'b0;
        answer_level <= request_seen && !withdrawn;
        answer_data <= core_rdata;
      end else if (!request_seen) begin
        answer_level <= 1'b0;
      end
    end
  end

endmodule
