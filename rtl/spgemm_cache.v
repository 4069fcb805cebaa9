module spgemm_cache #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                pass_start,
    input  wire                pass_invalidate,
    input  wire [LANES-1:0]    req_valid,
    input  wire [32*LANES-1:0] req_line,
    input  wire [LANES-1:0]    req_slot,
    output wire [LANES-1:0]    req_grant,
    output wire [LANES-1:0]    retry,
    output reg                 bus_valid,
    output reg  [LANES-1:0]    bus_deliver,
    output reg  [LANES-1:0]    bus_slot,
    output reg                 bus_hit,
    output wire [255:0]        bus_data,
    output wire                axi_arvalid,
    input  wire                axi_arready,
    output wire [36:0]         axi_araddr,
    output wire [2:0]          axi_arid,
    input  wire                axi_rvalid,
    output wire                axi_rready,
    input  wire [255:0]        axi_rdata,
    input  wire [2:0]          axi_rid,
    input  wire [1:0]          axi_rresp,
    input  wire                axi_rlast,
    output wire                sweep_busy,
    output wire [3:0]          conflict_cycles,
    output reg                 miss_allocated,
    output reg                 error_response,
    output reg                 error_last
);

  // stage 1 and stage 2 registers
  reg             s1_lookup;
  reg             s1_fill_first;
  reg             s1_fill_second;
  reg             s1_sweep;
  reg [LANES-1:0] s1_lane;
  reg             s1_slot;
  reg [31:0]      s1_line;
  reg [1:0]       s1_way;

  reg             s2_lookup;
  reg             s2_fill;
  reg             s2_sweep;
  reg [LANES-1:0] s2_lane;
  reg             s2_slot;
  reg [31:0]      s2_line;
  reg [1:0]       s2_way;
  reg [3:0]       s2_way_hit;
  reg [7:0]       s2_match;
  reg             s2_same_as_ahead;

  // fill register
  reg         fill_free;
  reg         fill_busy;
  reg         fill_waiting;
  reg [255:0] fill_data;
  reg [2:0]   fill_entry;
  reg [1:0]   fill_response;
  reg         fill_last;

  wire capture = fill_free & axi_rvalid;
  wire release_fill;

  // The R flops take the ports directly and are loaded only while the register is free.
  always @(posedge clk) begin
    if (capture) begin
      fill_data <= axi_rdata;
      fill_entry <= axi_rid;
      fill_response <= axi_rresp;
      fill_last <= axi_rlast;
    end
  end

  // The ready flop is low through reset and rises one cycle after it.
  always @(posedge clk) begin
    if (reset) begin
      fill_free <= 1'b0;
      fill_busy <= 1'b0;
      fill_waiting <= 1'b0;
    end else if (capture) begin
      fill_free <= 1'b0;
      fill_busy <= 1'b1;
      fill_waiting <= 1'b1;
    end else begin
      if (s1_fill_first) begin
        fill_waiting <= 1'b0;
      end
      if (release_fill) begin
        fill_busy <= 1'b0;
      end
      if (release_fill || !fill_busy) begin
        fill_free <= 1'b1;
      end
    end
  end

  assign axi_rready = fill_free;

  // Stage 0 slot. A fill's second slot follows its first at once, because it writes back
  // the tag word that the first slot read. The sweep comes next, then fills, then lookups.
  reg       sweep_active;
  reg [6:0] sweep_set;

  wire fill_second = s1_fill_first;
  wire sweep_slot = sweep_active & ~fill_second & ~reset;
  wire fill_first = fill_waiting & ~sweep_active & ~fill_second & ~reset;
  wire lookup_open = ~sweep_active & ~fill_second & ~fill_waiting & ~reset;

  spgemm_cache_arbiter #(
      .LANES(LANES)
  ) u_arbiter (
      .clk    (clk),
      .reset  (reset),
      .open   (lookup_open),
      .request(req_valid),
      .grant  (req_grant),
      .waiting(conflict_cycles)
  );

  wire granted = |req_grant;

  // granted request
  function [32:0] granted_request(input [LANES-1:0] grant, input [32*LANES-1:0] line, input [LANES-1:0] slot);
    integer lane;
    begin
      granted_request = 33'd0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        granted_request = granted_request | ({slot[lane], line[32*lane +: 32]} & {33{grant[lane]}});
      end
    end
  endfunction

  wire [31:0] granted_line;
  wire        granted_slot;

  assign {granted_slot, granted_line} = granted_request(req_grant, req_line, req_slot);

  // sweep
  always @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_set <= 7'd0;
    end else if (pass_start && pass_invalidate) begin
      sweep_active <= 1'b1;
      sweep_set <= 7'd0;
    end else if (sweep_slot) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // The first fill slot takes the line from its miss-table entry into stage 1, where the
  // second slot finds it.
  wire [31:0] fill_entry_line;
  wire        fill_stale;
  wire [31:0] fill_line = s1_line;

  // tag SRAMs
  // bits 63:58 and 31:26 of a tag word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] tag_ways01;
  wire [63:0] tag_ways23;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]  tag_valid = {tag_ways23[57], tag_ways23[25], tag_ways01[57], tag_ways01[25]};
  wire [1:0]  victim;

  wire        fill_ok = (fill_response == 2'b00) & fill_last & ~fill_stale;
  wire [25:0] fill_tag = {fill_ok, fill_line[31:7]};

  wire [6:0] tag_address = ({7{sweep_slot}} & sweep_set)
                         | ({7{fill_first}} & fill_entry_line[6:0])
                         | ({7{fill_second}} & fill_line[6:0])
                         | granted_line[6:0];
  wire       tag_read = fill_first | granted;
  wire       tag_write = sweep_slot | fill_second;

  // The second fill slot writes back the tag word read by the first, with the victim's half
  // replaced. The sweep writes zero.
  wire [25:0] ways01_low = (victim == 2'd0) ? fill_tag : tag_ways01[25:0];
  wire [25:0] ways01_high = (victim == 2'd1) ? fill_tag : tag_ways01[57:32];
  wire [25:0] ways23_low = (victim == 2'd2) ? fill_tag : tag_ways23[25:0];
  wire [25:0] ways23_high = (victim == 2'd3) ? fill_tag : tag_ways23[57:32];
  wire [63:0] ways01_write = {64{fill_second}} & {6'd0, ways01_high, 6'd0, ways01_low};
  wire [63:0] ways23_write = {64{fill_second}} & {6'd0, ways23_high, 6'd0, ways23_low};

  spgemm_sram_tag u_tag_ways01 (
      .clk       (clk),
      .enable    (tag_read | sweep_slot | (fill_second & ~victim[1])),
      .write     (tag_write),
      .address   (tag_address),
      .write_data(ways01_write),
      .read_data (tag_ways01)
  );

  spgemm_sram_tag u_tag_ways23 (
      .clk       (clk),
      .enable    (tag_read | sweep_slot | (fill_second & victim[1])),
      .write     (tag_write),
      .address   (tag_address),
      .write_data(ways23_write),
      .read_data (tag_ways23)
  );

  // stage 1
  always @(posedge clk) begin
    if (reset) begin
      s1_lookup <= 1'b0;
      s1_fill_first <= 1'b0;
      s1_fill_second <= 1'b0;
      s1_sweep <= 1'b0;
    end else begin
      s1_lookup <= granted;
      s1_fill_first <= fill_first;
      s1_fill_second <= fill_second;
      s1_sweep <= sweep_slot;
    end
  end

  always @(posedge clk) begin
    s1_lane <= req_grant;
    s1_slot <= granted_slot;
    s1_line <= ({32{fill_first}} & fill_entry_line)
             | ({32{fill_second}} & s1_line)
             | ({32{sweep_slot}} & {25'd0, sweep_set})
             | granted_line;
    s1_way <= victim;
  end

  // tag compare of the four ways
  wire [25:0] way_word [0:3];
  assign way_word[0] = tag_ways01[25:0];
  assign way_word[1] = tag_ways01[57:32];
  assign way_word[2] = tag_ways23[25:0];
  assign way_word[3] = tag_ways23[57:32];

  wire [3:0] way_hit;
  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : compare
      assign way_hit[way] = way_word[way][25] & (way_word[way][24:0] == s1_line[31:7]);
    end
  endgenerate

  wire [7:0] entry_match;

  // stage 2
  always @(posedge clk) begin
    if (reset) begin
      s2_lookup <= 1'b0;
      s2_fill <= 1'b0;
      s2_sweep <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_fill <= s1_fill_second;
      s2_sweep <= s1_sweep;
    end
  end

  always @(posedge clk) begin
    s2_lane <= s1_lane;
    s2_slot <= s1_slot;
    s2_line <= s1_line;
    s2_way <= s1_way;
    s2_way_hit <= way_hit;
    s2_match <= entry_match;
    s2_same_as_ahead <= s1_line == s2_line;
  end

  wire       hit = |s2_way_hit;
  wire [1:0] hit_way = {s2_way_hit[3] | s2_way_hit[2], s2_way_hit[3] | s2_way_hit[1]};
  wire       lookup_hit = s2_lookup & hit;
  wire       lookup_miss = s2_lookup & ~hit;
  wire [1:0] access_way = s2_fill ? s2_way : hit_way;

  spgemm_cache_lru u_lru (
      .clk      (clk),
      .write    (lookup_hit | s2_fill | s2_sweep),
      .clear    (s2_sweep),
      .write_set(s2_line[6:0]),
      .write_way(access_way),
      .read_set (s1_line[6:0]),
      .fill_set (fill_entry_line[6:0]),
      .way_valid(tag_valid),
      .victim   (victim)
  );

  wire             table_retry;
  wire             allocate;
  wire [2:0]       allocate_entry;
  wire [LANES-1:0] close_deliver;
  wire [LANES-1:0] close_slot;
  wire [255:0]     entry_lines;

  spgemm_cache_miss_table #(
      .LANES(LANES)
  ) u_miss_table (
      .clk                 (clk),
      .reset               (reset),
      .invalidate          (pass_start & pass_invalidate),
      .compare_line        (s1_line),
      .compare_match       (entry_match),
      .lookup_miss         (lookup_miss),
      .lookup_line         (s2_line),
      .lookup_lane         (s2_lane),
      .lookup_slot         (s2_slot),
      .lookup_match        (s2_match),
      .lookup_same_as_ahead(s2_same_as_ahead),
      .retry               (table_retry),
      .allocate            (allocate),
      .allocate_entry      (allocate_entry),
      .close               (s2_fill),
      .close_entry         (fill_entry),
      .close_deliver       (close_deliver),
      .close_slot          (close_slot),
      .fill_entry          (fill_entry),
      .fill_line           (fill_entry_line),
      .fill_stale          (fill_stale),
      .entry_lines         (entry_lines)
  );

  assign retry = table_retry ? s2_lane : {LANES{1'b0}};

  spgemm_cache_read_queue u_read_queue (
      .clk        (clk),
      .reset      (reset),
      .push       (allocate),
      .push_entry (allocate_entry),
      .entry_lines(entry_lines),
      .axi_arvalid(axi_arvalid),
      .axi_arready(axi_arready),
      .axi_araddr (axi_araddr),
      .axi_arid   (axi_arid)
  );

  always @(posedge clk) begin
    if (reset) begin
      miss_allocated <= 1'b0;
      error_response <= 1'b0;
      error_last <= 1'b0;
    end else begin
      miss_allocated <= allocate;
      error_response <= s2_fill & (fill_response != 2'b00);
      error_last <= s2_fill & ~fill_last;
    end
  end

  // stage 3 registers
  reg [7:0]       s3_access;
  reg             s3_write;
  reg [5:0]       s3_address;
  reg             s3_valid;
  reg             s3_hit;
  reg [LANES-1:0] s3_deliver;
  reg [LANES-1:0] s3_slot;

  wire [7:0] bank_select = 8'd1 << s2_line[2:0];

  always @(posedge clk) begin
    if (reset) begin
      s3_access <= 8'd0;
      s3_write <= 1'b0;
      s3_valid <= 1'b0;
      s3_hit <= 1'b0;
      s3_deliver <= {LANES{1'b0}};
      s3_slot <= {LANES{1'b0}};
    end else begin
      s3_access <= (lookup_hit | s2_fill) ? bank_select : 8'd0;
      s3_write <= s2_fill;
      s3_valid <= lookup_hit | s2_fill;
      s3_hit <= lookup_hit;
      if (lookup_hit) begin
        s3_deliver <= s2_lane;
        s3_slot <= s2_slot ? s2_lane : {LANES{1'b0}};
      end else if (s2_fill) begin
        s3_deliver <= close_deliver;
        s3_slot <= close_slot;
      end else begin
        s3_deliver <= {LANES{1'b0}};
        s3_slot <= {LANES{1'b0}};
      end
    end
  end

  always @(posedge clk) begin
    if (lookup_hit || s2_fill) begin
      s3_address <= {s2_line[6:3], access_way};
    end
  end

  // data banks, bank line[2:0], word {set[6:3], way}
  wire [255:0] bank_read [0:7];

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : data_bank
      spgemm_sram_data u_sram (
          .clk       (clk),
          .enable    (s3_access[bank]),
          .write     (s3_write),
          .address   (s3_address),
          .write_data(fill_data),
          .read_data (bank_read[bank])
      );
    end
  endgenerate

  // The fill register is free once the bank is written and the line is in the read register.
  assign release_fill = s3_write;

  // stage 4
  reg [7:0]       s4_select;
  reg             s4_valid;
  reg             s4_hit;
  reg [LANES-1:0] s4_deliver;
  reg [LANES-1:0] s4_slot;

  always @(posedge clk) begin
    if (reset) begin
      s4_select <= 8'd0;
      s4_valid <= 1'b0;
      s4_hit <= 1'b0;
      s4_deliver <= {LANES{1'b0}};
      s4_slot <= {LANES{1'b0}};
    end else begin
      s4_select <= s3_hit ? s3_access : 8'd0;
      s4_valid <= s3_valid;
      s4_hit <= s3_hit;
      s4_deliver <= s3_deliver;
      s4_slot <= s3_slot;
    end
  end

  // Bank select into the read register, in the groups in which the banks are placed: each
  // facing pair, then the two pairs of one channel (banks 0, 1, 4, 5 west, 2, 3, 6, 7 east).
  // The kept wires stop synthesis from mixing banks of both channels in one gate, which
  // routed every bank's read data across the SRAM rows.
  (* keep *) wire [255:0] read_pair0 = ({256{s4_select[0]}} & bank_read[0]) | ({256{s4_select[1]}} & bank_read[1]);
  (* keep *) wire [255:0] read_pair1 = ({256{s4_select[2]}} & bank_read[2]) | ({256{s4_select[3]}} & bank_read[3]);
  (* keep *) wire [255:0] read_pair2 = ({256{s4_select[4]}} & bank_read[4]) | ({256{s4_select[5]}} & bank_read[5]);
  (* keep *) wire [255:0] read_pair3 = ({256{s4_select[6]}} & bank_read[6]) | ({256{s4_select[7]}} & bank_read[7]);
  (* keep *) wire [255:0] read_west = read_pair0 | read_pair2;
  (* keep *) wire [255:0] read_east = read_pair1 | read_pair3;
  wire [255:0] selected = read_west | read_east;

  // A fill loads the read register from the fill register while it is in stage 3, because
  // the slot ahead of it in stage 4 is its own first slot, which reads no bank.
  reg [255:0] read_data;
  always @(posedge clk) begin
    if (s3_write) begin
      read_data <= fill_data;
    end else if (s4_hit) begin
      read_data <= selected;
    end
  end

  // stage 5, read bus
  always @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
      bus_hit <= 1'b0;
      bus_deliver <= {LANES{1'b0}};
      bus_slot <= {LANES{1'b0}};
    end else begin
      bus_valid <= s4_valid;
      bus_hit <= s4_hit;
      bus_deliver <= s4_deliver;
      bus_slot <= s4_slot;
    end
  end

  assign bus_data = read_data;

`ifndef SYNTHESIS
  reg [1:0]       granted_history;
  reg [2:0]       hit_history;
  reg [LANES-1:0] lane_history [0:4];
  integer step;

  always @(posedge clk) begin
    if (reset) begin
      granted_history <= 2'd0;
      hit_history <= 3'd0;
    end else begin
      granted_history <= {granted_history[0], granted};
      hit_history <= {hit_history[1:0], lookup_hit};
    end
    lane_history[0] <= req_grant;
    for (step = 1; step < 5; step = step + 1) begin
      lane_history[step] <= lane_history[step-1];
    end
  end

  // Icarus returns 0 for $onehot0 of zero, so one-hot checks are spelled out.
  wire [3:0] slot_kinds = {fill_first, fill_second, sweep_slot, granted};

  // assertions wait for the first reset, so that a random start state is never judged
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert ((slot_kinds & (slot_kinds - 4'd1)) == 4'd0);
      assert ((req_grant & (req_grant - {{(LANES-1){1'b0}}, 1'b1})) == {LANES{1'b0}});
      assert (!granted_history[1] || s2_lookup);
      assert ((bus_valid && bus_hit) == hit_history[2]);
      assert (!hit_history[2] || bus_deliver == lane_history[4]);
      assert ((s3_access & (s3_access - 8'd1)) == 8'd0);
      assert (!(s3_write && s4_hit));
    end
  end
`endif

endmodule
