// APB slave

module dtl_apb_slave
  import dtl_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        main_ready_sync,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [3:0]  pstrb,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = {12'd0, 4'(PARTITIONS), 16'(LAGS)};
  localparam logic [8:0] LAST_REGISTER = 9'd9;

  logic main_ready;
  logic acknowledge_seen;
  logic unmapped;
  logic id_read;
  logic bad_strobe;
  logic local_access;
  logic take;

  // acknowledge from the main domain
  // The stages have no reset and keep sampling through presetn, so that the slave sees a late acknowledge before it takes a new transfer.
  dtl_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // settle the main reset view
  // rst_n clears the synchronizer at any time, so one more register gives every decision below the same value.
  // It has no reset and samples through presetn, so the first transfer after presetn sees the main domain as it is.
  always_ff @(posedge pclk) begin
    main_ready <= main_ready_sync;
  end

  // decode
  assign unmapped = ~paddr[11] & (paddr[10:2] > LAST_REGISTER);
  assign id_read = ~pwrite & (paddr[11:2] == 10'd0);
  assign bad_strobe = pwrite & (pstrb != 4'b1111);
  assign local_access = unmapped | id_read | bad_strobe;
  assign take = psel & ~pready & ~request & ~acknowledge_seen;

  // transfer state
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (request) begin
      if (!main_ready) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        prdata <= read_data;
      end
    end else if (take) begin
      if (local_access) begin
        pready <= 1'b1;
        pslverr <= ~id_read;
        if (id_read) begin
          prdata <= ID_VALUE;
        end
      end else if (!main_ready) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else begin
        request <= 1'b1;
      end
    end
  end

  // Address, data and direction have no reset, so that presetn never changes an access that the main side may still see.
  always_ff @(posedge pclk) begin
    if (take & ~local_access & main_ready) begin
      address <= paddr[11:2];
      write_data <= pwdata;
      write <= pwrite;
    end
  end

endmodule
