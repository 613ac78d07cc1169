module eq_coef_store (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  store_rst_n,
  input  logic                  scan_en,

  input  logic                  load_request,
  input  logic [5:0]            load_sid,
  input  logic                  writeback_request,
  input  logic                  abandon,
  output logic                  writeback_done,

  output logic                  load_next,
  output logic [1:0]            load_group_next,
  output logic [255:0]          load_data,
  output logic [1:0]            wb_group_next,
  input  logic [255:0]          ffe_taps,
  input  logic [255:0]          dfe_taps,

  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [5:0]            access_sid,
  input  logic [4:0]            access_tap,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata
);

  // set s holds words 4s to 4s+3 of every macro, and its tap t = 8w + 2m + h is in macro m, word
  // 4s + w, half h (h = 0 in bits 31:0), so one load or write-back step moves group w of all four

  // sequencer state
  logic [5:0]               active_sid;
  logic                     loading;
  logic                     loading_next;
  logic [1:0]               load_step;
  logic                     writing;
  logic                     writing_next;
  logic [1:0]               write_step;
  logic [1:0]               write_step_next;
  logic                     armed;
  logic                     skip;
  logic                     skip_next;
  logic                     marking_write;
  logic                     access_pending;
  logic                     access_pending_next;

  // the access fields, copied at the request beside the macros; the lane holds them until done
  logic                     request_write;
  logic [5:0]               request_sid;
  logic [4:0]               request_tap;
  logic [31:0]              request_wdata;

  // A write-back step waits one edge in the hold registers before it launches, because the tap
  // bank stands too far from the macro pins for one cycle. The launch registers are then taken
  // by that step, so no load or access may start in the same cycle.
  logic                     write_pending;
  logic [1:0]               pending_step;
  logic [3:0][63:0]         write_hold;

  // launch registers, cleared synchronously so that the macro pins move only at clock edges
  logic [3:0]               launch_enable;
  logic [3:0]               launch_write;
  logic [3:0][7:0]          launch_addr;
  logic [3:0][1:0]          launch_mask;
  logic [3:0][63:0]         launch_data;

  logic [3:0][63:0]         rdata;
  logic [3:0][63:0]         captured;

  // a read leaves its macro idle for the next cycle; the arbiter sees that from a copy of the
  // launch registers' state beside it, as the macros stand far apart
  logic [3:0]               reading;
  logic [3:0]               reading_copy;
  logic [3:0]               reading_next;
  logic                     all_free;
  logic [1:0]               access_macro;
  logic                     access_free;

  assign reading = launch_enable & ~launch_write;
  assign all_free = ~|reading_copy;
  assign access_macro = request_tap[2:1];
  assign access_free = ~reading_copy[access_macro];

  // arbiter, burst traffic first
  logic                     start_load;
  logic                     start_write;
  logic                     start_access;

  assign start_load = loading & all_free & ~write_pending;
  assign start_write = writing & ~loading & all_free;
  assign start_access = access_pending & ~loading & ~writing & access_free & ~write_pending;

  // a write into the armed set that starts at the edge of the write-back request lands first, so the
  // write-back decision and its done flag count it together with the skip already marked
  assign marking_write = start_access & request_write & armed & (request_sid == active_sid);
  assign skip_next = ~load_request & (skip | marking_write);

  always_comb begin
    loading_next = loading;
    if (load_request) begin
      loading_next = 1'b1;
    end else if (start_load) begin
      loading_next = load_step != 2'd3;
    end

    writing_next = writing;
    write_step_next = write_step;
    if (writeback_request && !skip_next) begin
      writing_next = 1'b1;
      write_step_next = '0;
    end else if (start_write) begin
      writing_next = write_step != 2'd3;
      write_step_next = write_step + 2'd1;
    end

    access_pending_next = access_pending;
    if (access_request) begin
      access_pending_next = 1'b1;
    end else if (start_access) begin
      access_pending_next = 1'b0;
    end

    for (int m = 0; m < 4; m++) begin
      reading_next[m] = store_rst_n & (start_load | (start_access & (access_macro == 2'(m)) & ~request_write));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_sid <= '0;
      loading <= 1'b0;
      load_step <= '0;
      writing <= 1'b0;
      write_step <= '0;
      armed <= 1'b0;
      skip <= 1'b0;
      access_pending <= 1'b0;
      reading_copy <= '0;
      writeback_done <= 1'b0;
      write_pending <= 1'b0;
      pending_step <= '0;
    end else begin
      loading <= loading_next;
      writing <= writing_next;
      write_step <= write_step_next;
      access_pending <= access_pending_next;
      reading_copy <= reading_next;
      writeback_done <= 1'b0;
      write_pending <= start_write;
      pending_step <= write_step;

      skip <= skip_next;

      if (load_request) begin
        active_sid <= load_sid;
        load_step <= '0;
        armed <= 1'b1;
      end else if (start_load) begin
        load_step <= load_step + 2'd1;
      end

      if (start_write && write_step == 2'd3) begin
        writeback_done <= 1'b1;
      end

      // a skipped write-back leaves the set as the register port wrote it
      if (writeback_request) begin
        armed <= 1'b0;
        writeback_done <= skip_next;
      end

      if (abandon) begin
        armed <= 1'b0;
      end
    end
  end

  logic request_clock;

  eq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access_request),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_write <= 1'b0;
      request_sid <= '0;
      request_tap <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= access_write;
      request_sid <= access_sid;
      request_tap <= access_tap;
      request_wdata <= access_wdata;
    end
  end

  // the group about to be written, which the tap bank sees from a copy of write_step near its loads
  assign wb_group_next = write_step_next;

  // launch: each macro's registers decide from copies of the sequencer state kept beside them
  for (genvar m = 0; m < 4; m++) begin : g_launch
    logic loading_here;
    logic writing_here;
    logic free_here;
    logic pending_here;
    logic held_here;
    logic taps_dfe;
    logic load_here;
    logic write_here;
    logic access_here;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        loading_here <= 1'b0;
        writing_here <= 1'b0;
        free_here <= 1'b1;
        pending_here <= 1'b0;
        held_here <= 1'b0;
        taps_dfe <= 1'b0;
      end else begin
        loading_here <= loading_next;
        writing_here <= writing_next;
        free_here <= ~|reading_next;
        pending_here <= access_pending_next;
        held_here <= start_write;
        taps_dfe <= write_step_next == 2'd3;
      end
    end

    assign load_here = loading_here & free_here & ~held_here;
    assign write_here = writing_here & ~loading_here & free_here;
    assign access_here = pending_here & ~loading_here & ~writing_here & ~held_here & ~reading[m] & (access_macro == 2'(m));

    logic hold_clock;
    logic launch_clock;

    eq_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      write_hold[m] <= taps_dfe ? dfe_taps[64 * m +: 64] : ffe_taps[64 * m +: 64];
    end

    always_ff @(posedge clk) begin
      if (!store_rst_n) begin
        launch_enable[m] <= 1'b0;
        launch_write[m] <= 1'b0;
      end else if (held_here) begin
        launch_enable[m] <= 1'b1;
        launch_write[m] <= 1'b1;
      end else if (load_here) begin
        launch_enable[m] <= 1'b1;
        launch_write[m] <= 1'b0;
      end else if (access_here) begin
        launch_enable[m] <= 1'b1;
        launch_write[m] <= request_write;
      end else begin
        launch_enable[m] <= 1'b0;
        launch_write[m] <= 1'b0;
      end
    end

    // address, mask and data change only in a clear or a launch
    eq_clock_gate u_launch_gate (
      .clk         (clk),
      .enable      (~store_rst_n | held_here | load_here | access_here),
      .test_enable (scan_en),
      .gated_clk   (launch_clock)
    );

    always_ff @(posedge launch_clock) begin
      if (!store_rst_n) begin
        launch_addr[m] <= '0;
        launch_mask[m] <= '0;
        launch_data[m] <= '0;
      end else if (held_here) begin
        launch_addr[m] <= {active_sid, pending_step};
        launch_mask[m] <= 2'b11;
        launch_data[m] <= write_hold[m];
      end else if (load_here) begin
        launch_addr[m] <= {active_sid, load_step};
      end else begin
        launch_addr[m] <= {request_sid, request_tap[4:3]};
        launch_mask[m] <= request_tap[0] ? 2'b10 : 2'b01;
        launch_data[m] <= {request_wdata, request_wdata};
      end
    end

    // the copies must agree with the sequencer and with the launch registers
    copy_agrees : assert property (
      @(posedge clk) disable iff (core_rst_n !== 1'b1)
      load_here == start_load && write_here == start_write && held_here == write_pending
      && access_here == (start_access && access_macro == 2'(m)) && reading_copy[m] == reading[m]
    );
  end

  // what each read brings back: the launch cycle, the idle cycle, the capture, then the data
  logic                     launch_load;
  logic [1:0]               launch_group;
  logic                     launch_access;
  logic                     launch_half;
  logic [1:0]               launch_macro;
  logic [3:0]               idle_read;
  logic                     idle_load;
  logic [1:0]               idle_group;
  logic                     idle_access;
  logic                     idle_half;
  logic [1:0]               idle_macro;
  logic [3:0]               capture;
  logic                     capture_load;
  logic [1:0]               capture_group;
  logic                     capture_access;
  logic                     capture_half;
  logic [1:0]               capture_macro;
  logic                     read_access;
  logic                     read_half;
  logic [1:0]               read_macro;
  logic                     write_access;

  // the launch stage follows the launch registers' synchronous clear
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_load <= 1'b0;
      launch_group <= '0;
      launch_access <= 1'b0;
      launch_half <= 1'b0;
      launch_macro <= '0;
    end else begin
      launch_load <= start_load & store_rst_n;
      launch_group <= load_step;
      launch_access <= start_access & ~request_write & store_rst_n;
      launch_half <= request_tap[0];
      launch_macro <= access_macro;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_read <= '0;
      idle_load <= 1'b0;
      idle_group <= '0;
      idle_access <= 1'b0;
      idle_half <= 1'b0;
      idle_macro <= '0;
      capture <= '0;
      capture_load <= 1'b0;
      capture_group <= '0;
      capture_access <= 1'b0;
      capture_half <= 1'b0;
      capture_macro <= '0;
      read_access <= 1'b0;
      read_half <= 1'b0;
      read_macro <= '0;
      write_access <= 1'b0;
    end else begin
      idle_read <= reading;
      idle_load <= launch_load;
      idle_group <= launch_group;
      idle_access <= launch_access;
      idle_half <= launch_half;
      idle_macro <= launch_macro;
      capture <= idle_read;
      capture_load <= idle_load;
      capture_group <= idle_group;
      capture_access <= idle_access;
      capture_half <= idle_half;
      capture_macro <= idle_macro;
      read_access <= capture_access;
      read_half <= capture_half;
      read_macro <= capture_macro;
      write_access <= start_access & request_write;
    end
  end

  // The read word is registered once more on its way back, as the macros of a lane stand in two
  // channels.
  logic                     read_done;
  logic [31:0]              read_word;

  logic                     word_clock;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_access;
    end
  end

  // The word is cleared in the cycle after its read and then holds zero, so it needs the clock only
  // in those two cycles.
  eq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_access | read_done),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_access ? captured[read_macro][32 * read_half +: 32] : 32'd0;
    end
  end

  word_holds_zero : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1) !read_access && !read_done |-> read_word == '0
  );

  assign access_done = read_done | write_access;
  assign access_rdata = read_word;
  assign load_next = capture_load;
  assign load_group_next = capture_group;

  // macros and their capture registers

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic capture_clock;
    logic [63:0] held;

    eq_sram u_sram (
      .clk    (clk),
      .enable (launch_enable[m]),
      .write  (launch_write[m]),
      .addr   (launch_addr[m]),
      .wmask  ({{32{launch_mask[m][1]}}, {32{launch_mask[m][0]}}}),
      .wdata  (launch_data[m]),
      .rdata  (rdata[m])
    );

    eq_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    // The macro's output settles late in the cycle after its edge, so it is taken one cycle
    // later. Every read writes these registers before its data are used, so they have no reset,
    // which keeps the reset tree out of the far end of the channels.
    always_ff @(posedge capture_clock) begin
      held <= rdata[m];
    end

    assign captured[m] = held;

    // the constraints give the macro output two cycles, which holds only while a read is
    // captured two cycles after its edge and no access comes at the edge between
    no_access_after_read : assert property (
      @(posedge clk) disable iff (core_rst_n !== 1'b1) reading[m] |=> !launch_enable[m]
    );

    capture_after_read : assert property (
      @(posedge clk) disable iff (core_rst_n !== 1'b1) capture[m] == $past(reading[m], 2)
    );
  end

  assign load_data = captured;

endmodule
