module sdp_cfg_port (
  // register port, configuration clock
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // register access, core clock
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        acknowledge;
  logic        ack_synced;
  logic        capture;
  logic        completed;
  logic        released;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_data;
  logic        request_synced;
  logic        core_ack;
  logic        take;
  logic [31:0] core_read_data;

  // front end
  assign capture = cfg_req && !request && !acknowledge && !ack_synced && !cfg_rst;
  assign completed = request && !acknowledge && ack_synced;
  assign released = !request && acknowledge && !ack_synced;

  // holding registers are never reset, so a configuration reset cannot tear a request the core is reading
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (acknowledge && !cfg_req) begin
        request <= 1'b0;
      end
      if (completed) begin
        acknowledge <= 1'b1;
      end else if (released) begin
        acknowledge <= 1'b0;
      end
      if (completed && !hold_write) begin
        read_data <= core_read_data;
      end
    end
  end

  assign cfg_ack = acknowledge && cfg_rst_n && !cfg_rst;
  assign cfg_rdata = read_data;

  // crossings
  sdp_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synced)
  );

  sdp_sync u_ack_sync (
    .clk(cfg_clk),
    .data_in(core_ack),
    .data_out(ack_synced)
  );

  // The core takes no request at the first edge after its reset, so that the level it takes was sampled no
  // earlier than the release. At power-up the synchronizer's earlier samples are unknown, and one of them could
  // start an access with holding registers that were never written.
  logic started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // core side: the holding registers are sampled only while the synchronized request is high
  assign take = started && request_synced && !core_ack && !access_valid && !rst;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // A core reset drops an access that is not yet performed, which is then taken again after the reset.
  // An acknowledge that is already high stays high until the request falls, so the front end never
  // sees it drop early and mistake a later acknowledge for its next request's.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      core_ack <= core_ack && request_synced;
    end else begin
      access_valid <= take;
      core_ack <= access_valid || (core_ack && request_synced);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      core_read_data <= access_rdata;
    end
  end

endmodule
