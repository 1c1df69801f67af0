// ============================================================================
// rdc_regs.sv
// AXI4-Lite slave and register file
// ============================================================================

module rdc_regs (
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          core_rst_n,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  output logic          cfg_enable,
  output logic          cfg_adapt_enable,
  output logic [3:0]    cfg_zone,
  output logic [1:0]    cfg_adapt_step,
  output logic [1:0]    cfg_jitter_shift,
  output logic [10:0]   cfg_delay0,
  output logic [10:0]   cfg_delay1,
  output logic [23:0]   cfg_gain,
  output logic [255:0]  cfg_mean,
  output logic [191:0]  cfg_pred,
  output logic [1023:0] cfg_profile,

  input  logic          status_read_active,
  input  logic          status_hist_late,
  input  logic          status_sos_error,
  input  logic          status_hist_error,

  output logic          coef_req_toggle,
  output logic          coef_req_write,
  output logic [10:0]   coef_req_address,
  output logic [63:0]   coef_req_wdata,
  input  logic          coef_ack_toggle,
  input  logic          coef_ack_error,
  input  logic [63:0]   coef_ack_rdata
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h5244_4303;
  localparam logic [10:0] DELAY_MAX   = 11'd1200;
  localparam logic [23:0] GAIN_RESET  = 24'h40_4040;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    WRITE_PENDING,
    WRITE_RESPONSE,
    READ_READY,
    READ_PENDING,
    READ_RESPONSE
  } access_state_t;

  access_state_t state;

  logic [15:0]         access_address;
  logic [31:0]         access_data;
  logic                access_strobe_full;

  logic                ctrl_enable;
  logic                ctrl_adapt_enable;
  logic [3:0]          config_zone;
  logic [1:0]          config_adapt_step;
  logic [1:0]          config_jitter_shift;
  logic [10:0]         delay0;
  logic [10:0]         delay1;
  logic [23:0]         gain;
  logic [7:0][31:0]    mean_words;
  logic [7:0][23:0]    pred_words;
  logic [31:0][31:0]   profile_words;
  logic [7:0]          coef_row;
  logic [1:0]          coef_reader;
  logic                coef_copy;
  logic [31:0]         coef_wdata_low;
  logic [31:0]         coef_wdata_high;
  logic [31:0]         coef_request_high;
  logic [31:0]         coef_rdata_high;

  logic                core_ready;
  logic                core_down;
  logic                channel_busy;
  logic                coef_blocked;
  logic                coef_done;

  // ---------------------------------------------------------------------------
  // Core reset in the register domain
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_rst_n;
    end
  end

  // core_ready is the only flop that samples the core reset, whose assertion
  // is not timed to reg_clk. Every other decision waits for it, and the core
  // holds its acknowledge and read data until the register side has seen it.
  assign core_down = ~core_ready;

  assign channel_busy = ctrl_enable | status_read_active;

  assign coef_blocked = channel_busy | core_down | (coef_reader == 2'd3);

  assign coef_done = (coef_ack_toggle == coef_req_toggle);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       aligned;
  logic       hit_ctrl;
  logic       hit_config;
  logic       hit_status;
  logic       hit_id;
  logic       hit_delay0;
  logic       hit_delay1;
  logic       hit_gain;
  logic       hit_mean;
  logic       hit_pred;
  logic       hit_profile;
  logic       hit_coef_addr;
  logic       hit_coef_wdata_low;
  logic       hit_coef_wdata_high;
  logic       hit_coef_rdata_low;
  logic       hit_coef_rdata_high;
  logic [2:0] table_index;
  logic [4:0] profile_index;

  assign aligned             = (access_address[1:0] == 2'b00);
  assign hit_ctrl            = (access_address == 16'h0000);
  assign hit_config          = (access_address == 16'h0004);
  assign hit_status          = (access_address == 16'h0008);
  assign hit_id              = (access_address == 16'h000C);
  assign hit_delay0          = (access_address == 16'h0010);
  assign hit_delay1          = (access_address == 16'h0014);
  assign hit_gain            = (access_address == 16'h0018);
  assign hit_mean            = (access_address[15:5] == 11'h008) & aligned;
  assign hit_pred            = (access_address[15:5] == 11'h009) & aligned;
  assign hit_profile         = (access_address[15:7] == 9'h004) & aligned;
  assign hit_coef_addr       = (access_address == 16'h1000);
  assign hit_coef_wdata_low  = (access_address == 16'h1004);
  assign hit_coef_wdata_high = (access_address == 16'h1008);
  assign hit_coef_rdata_low  = (access_address == 16'h1010);
  assign hit_coef_rdata_high = (access_address == 16'h1014);
  assign table_index         = access_address[4:2];
  assign profile_index       = access_address[6:2];

  // ---------------------------------------------------------------------------
  // Write checks
  // ---------------------------------------------------------------------------

  logic hit_idle_register;
  logic hit_writable;
  logic delay_too_large;
  logic write_refused;
  logic write_now;
  logic write_coef_start;

  assign hit_idle_register = hit_config | hit_delay0 | hit_delay1 | hit_gain | hit_mean | hit_pred | hit_profile;

  assign hit_writable = hit_ctrl | hit_idle_register | hit_coef_addr | hit_coef_wdata_low | hit_coef_wdata_high;

  assign delay_too_large = (hit_delay0 | hit_delay1) & (access_data[10:0] > DELAY_MAX);

  assign write_refused = ~access_strobe_full
                       | ~hit_writable
                       | (hit_idle_register & channel_busy)
                       | delay_too_large
                       | (hit_coef_wdata_high & coef_blocked);

  assign write_now = (state == WRITE_READY) & ~write_refused;

  assign write_coef_start = write_now & hit_coef_wdata_high;

  // ---------------------------------------------------------------------------
  // Read checks and read data
  // ---------------------------------------------------------------------------

  logic        hit_readable;
  logic        read_refused;
  logic        read_coef_start;
  logic [31:0] read_value;
  logic [31:0] mean_value;
  logic [23:0] pred_word;
  logic [31:0] pred_value;
  logic [31:0] profile_value;

  assign hit_readable = hit_writable | hit_status | hit_id | hit_coef_rdata_low | hit_coef_rdata_high;

  assign read_refused = ~hit_readable | (hit_coef_rdata_low & coef_blocked);

  assign read_coef_start = (state == READ_READY) & ~read_refused & hit_coef_rdata_low;

  assign mean_value = mean_words[table_index];

  assign pred_word = pred_words[table_index];

  assign pred_value = {2'd0, pred_word[23:18], 2'd0, pred_word[17:12], 2'd0, pred_word[11:6], 2'd0, pred_word[5:0]};

  assign profile_value = profile_words[profile_index];

  // Hits are exclusive, so an AND-OR mux replaces a priority chain.
  assign read_value = ({32{hit_ctrl}}            & {30'd0, ctrl_adapt_enable, ctrl_enable})
                    | ({32{hit_config}}          & {22'd0, config_jitter_shift, 2'd0, config_adapt_step, config_zone})
                    | ({32{hit_status}}          & {27'd0, status_hist_error, status_sos_error, status_hist_late, status_read_active, core_ready})
                    | ({32{hit_id}}              & ID_VALUE)
                    | ({32{hit_delay0}}          & {21'd0, delay0})
                    | ({32{hit_delay1}}          & {21'd0, delay1})
                    | ({32{hit_gain}}            & {8'd0, gain})
                    | ({32{hit_mean}}            & mean_value)
                    | ({32{hit_pred}}            & pred_value)
                    | ({32{hit_profile}}         & profile_value)
                    | ({32{hit_coef_addr}}       & {19'd0, coef_copy, 2'd0, coef_reader, coef_row})
                    | ({32{hit_coef_wdata_low}}  & coef_wdata_low)
                    | ({32{hit_coef_wdata_high}} & coef_wdata_high)
                    | ({32{hit_coef_rdata_high}} & coef_rdata_high);

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // A new access is taken at the edge that ends the previous response.
  logic access_free;
  logic start_write;
  logic start_read;

  assign access_free = (state == IDLE)
                     | ((state == WRITE_RESPONSE) & s_axi_bready)
                     | ((state == READ_RESPONSE) & s_axi_rready);

  assign start_write = access_free & s_axi_awvalid & s_axi_wvalid;

  assign start_read = access_free & s_axi_arvalid & ~start_write;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        WRITE_READY: begin
          if (write_coef_start) begin
            state <= WRITE_PENDING;
          end else begin
            state <= WRITE_RESPONSE;
          end
        end
        WRITE_PENDING: begin
          if (core_down | coef_done) begin
            state <= WRITE_RESPONSE;
          end
        end
        READ_READY: begin
          if (read_coef_start) begin
            state <= READ_PENDING;
          end else begin
            state <= READ_RESPONSE;
          end
        end
        READ_PENDING: begin
          if (core_down | coef_done) begin
            state <= READ_RESPONSE;
          end
        end
        default: begin
          if (start_write) begin
            state <= WRITE_READY;
          end else if (start_read) begin
            state <= READ_READY;
          end else if (access_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address and data are held by the master from valid to ready, so they are
  // captured one edge early and decoded from flops.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      access_address <= '0;
      access_data <= '0;
      access_strobe_full <= 1'b0;
    end else if (start_write) begin
      access_address <= s_axi_awaddr;
      access_data <= s_axi_wdata;
      access_strobe_full <= (s_axi_wstrb == 4'hF);
    end else if (start_read) begin
      access_address <= s_axi_araddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (state == WRITE_READY) begin
      s_axi_bresp <= write_refused ? RESP_SLVERR : RESP_OKAY;
    end else if (state == WRITE_PENDING) begin
      s_axi_bresp <= (core_down | coef_ack_error) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (state == READ_READY) begin
      s_axi_rresp <= read_refused ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= read_refused ? 32'd0 : read_value;
    end else if (state == READ_PENDING) begin
      s_axi_rresp <= (core_down | coef_ack_error) ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= (core_down | coef_ack_error) ? 32'd0 : coef_ack_rdata[31:0];
    end
  end

  // No ready or response is shown while the synchronized reset is low, which
  // also covers the asynchronous assertion before the next edge.
  assign s_axi_awready = (state == WRITE_READY) & reg_rst_n;
  assign s_axi_wready  = (state == WRITE_READY) & reg_rst_n;
  assign s_axi_arready = (state == READ_READY) & reg_rst_n;
  assign s_axi_bvalid  = (state == WRITE_RESPONSE) & reg_rst_n;
  assign s_axi_rvalid  = (state == READ_RESPONSE) & reg_rst_n;

  // ---------------------------------------------------------------------------
  // Control and configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_adapt_enable <= 1'b0;
    end else if (write_now & hit_ctrl) begin
      ctrl_enable <= access_data[0];
      ctrl_adapt_enable <= access_data[1];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      config_zone <= '0;
      config_adapt_step <= '0;
      config_jitter_shift <= '0;
    end else if (write_now & hit_config) begin
      config_zone <= access_data[3:0];
      config_adapt_step <= access_data[5:4];
      config_jitter_shift <= access_data[9:8];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      delay0 <= '0;
    end else if (write_now & hit_delay0) begin
      delay0 <= access_data[10:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      delay1 <= '0;
    end else if (write_now & hit_delay1) begin
      delay1 <= access_data[10:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      gain <= GAIN_RESET;
    end else if (write_now & hit_gain) begin
      gain <= access_data[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Detector and phase tables
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      mean_words <= '0;
    end else if (write_now & hit_mean) begin
      mean_words[table_index] <= access_data;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pred_words <= '0;
    end else if (write_now & hit_pred) begin
      pred_words[table_index] <= {access_data[29:24], access_data[21:16], access_data[13:8], access_data[5:0]};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      profile_words <= '0;
    end else if (write_now & hit_profile) begin
      profile_words[profile_index] <= access_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient window
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      coef_row <= '0;
      coef_reader <= '0;
      coef_copy <= 1'b0;
    end else if (write_now & hit_coef_addr) begin
      coef_row <= access_data[7:0];
      coef_reader <= access_data[9:8];
      coef_copy <= access_data[12];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      coef_wdata_low <= '0;
    end else if (write_now & hit_coef_wdata_low) begin
      coef_wdata_low <= access_data;
    end
  end

  // COEF_WDATA_HI takes the new value only when the core has stored the word.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      coef_wdata_high <= '0;
    end else if ((state == WRITE_PENDING) & coef_done & ~core_down & ~coef_ack_error) begin
      coef_wdata_high <= coef_request_high;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      coef_rdata_high <= '0;
    end else if ((state == READ_PENDING) & coef_done & ~core_down & ~coef_ack_error) begin
      coef_rdata_high <= coef_ack_rdata[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Request toggle to the core
  // ---------------------------------------------------------------------------

  // The toggle returns to 0 while either domain is in reset, as the core's
  // detector does, so neither side sees an edge after a reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      coef_req_toggle <= 1'b0;
      coef_req_write <= 1'b0;
      coef_request_high <= '0;
    end else if (core_down) begin
      coef_req_toggle <= 1'b0;
    end else if (write_coef_start) begin
      coef_req_toggle <= ~coef_req_toggle;
      coef_req_write <= 1'b1;
      coef_request_high <= access_data;
    end else if (read_coef_start) begin
      coef_req_toggle <= ~coef_req_toggle;
      coef_req_write <= 1'b0;
    end
  end

  assign coef_req_address = {coef_copy, coef_reader, coef_row};
  assign coef_req_wdata   = {coef_request_high, coef_wdata_low};

  // ---------------------------------------------------------------------------
  // Configuration outputs
  // ---------------------------------------------------------------------------

  assign cfg_enable       = ctrl_enable;
  assign cfg_adapt_enable = ctrl_adapt_enable;
  assign cfg_zone         = config_zone;
  assign cfg_adapt_step   = config_adapt_step;
  assign cfg_jitter_shift = config_jitter_shift;
  assign cfg_delay0       = delay0;
  assign cfg_delay1       = delay1;
  assign cfg_gain         = gain;
  assign cfg_mean         = mean_words;
  assign cfg_pred         = pred_words;
  assign cfg_profile      = profile_words;

  // Protection bits are ignored
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot};

endmodule
