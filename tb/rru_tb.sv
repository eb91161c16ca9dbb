// Self-checking top-level testbench of Jaslo-RRU
`timescale 1ns/1ps

module rru_tb;

  import rru_ref_model::*;
  import rru_ahb_master::*;
  import rru_mesh::*;

  // beat outcomes
  localparam int APPLY   = 0;
  localparam int DISCARD = 1;
  localparam int DEFER   = 2;
  localparam int MAYBE   = 3;

  // Data follows its allocation by more than the specification's 16 cycles.
  localparam int GAP = 20;

  // Beats reach the pins this many ns after the generator, plus the lane's delay.
  localparam real GENERATOR_NS = 0.3;

  // ports
  logic         fclk = 0;
  logic         rxclk0, rxclk1, rxclk2, rxclk3;
  logic         rst_n = 0;
  logic         rx_rst_n = 0;
  logic [159:0] rx0_data, rx1_data, rx2_data, rx3_data;
  logic         rsp_valid;
  logic [575:0] rsp_line;
  logic [39:0]  rsp_cmp;
  logic         rsp_credit = 0;
  logic         alloc_valid = 0;
  logic [47:0]  alloc_data = 0;
  logic         alloc_ready;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready = 1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [19:0]  scan_in = 0;
  logic [19:0]  scan_out;
  logic [3:0]   lane_clock;

  rru dut (
    .fclk          (fclk),
    .rxclk0        (rxclk0),
    .rxclk1        (rxclk1),
    .rxclk2        (rxclk2),
    .rxclk3        (rxclk3),
    .rst_n         (rst_n),
    .rx_rst_n      (rx_rst_n),
    .rx0_data      (rx0_data),
    .rx1_data      (rx1_data),
    .rx2_data      (rx2_data),
    .rx3_data      (rx3_data),
    .rsp_valid     (rsp_valid),
    .rsp_line      (rsp_line),
    .rsp_cmp       (rsp_cmp),
    .rsp_credit    (rsp_credit),
    .alloc_valid   (alloc_valid),
    .alloc_data    (alloc_data),
    .alloc_ready   (alloc_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rru_lane_driver #(.LANE(0)) u_lane0 (.rx_rst_n(rx_rst_n), .fclk(fclk), .on_fclk(test_mode), .rxclk(rxclk0),
                                        .lane_clock(lane_clock[0]), .data(rx0_data));
  rru_lane_driver #(.LANE(1)) u_lane1 (.rx_rst_n(rx_rst_n), .fclk(fclk), .on_fclk(test_mode), .rxclk(rxclk1),
                                        .lane_clock(lane_clock[1]), .data(rx1_data));
  rru_lane_driver #(.LANE(2)) u_lane2 (.rx_rst_n(rx_rst_n), .fclk(fclk), .on_fclk(test_mode), .rxclk(rxclk2),
                                        .lane_clock(lane_clock[2]), .data(rx2_data));
  rru_lane_driver #(.LANE(3)) u_lane3 (.rx_rst_n(rx_rst_n), .fclk(fclk), .on_fclk(test_mode), .rxclk(rxclk3),
                                        .lane_clock(lane_clock[3]), .data(rx3_data));

  // run state
  string     test_name = "";
  real       period_ns = 0.941;
  longint    cycle = 0;
  bit        checking = 0;
  int        failures = 0;
  string     first_failure = "";
  rru_model  model = new();
  prng       random = new(64'h4A61_736C_6F2D_5252);
  ahb_master ahb = new(64'h0000_0000_0000_A4B1);
  mesh       sink = new(64'h0000_0000_0000_3E54);

  // figures
  int        worst_latency = -1;
  longint    response_total = 0;

  // Each failure is printed, and the run stops at the twentieth.
  function automatic void fail(string reason);
    failures++;
    if (first_failure == "") first_failure = reason;
    if (failures <= 20) $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
    if (failures == 20) begin
      $display("BENCH FAIL: stopped after %0d failures, first: %s", failures, first_failure);
      $finish;
    end
  endfunction

  // clocks
  real fclk_high_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    fclk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - fclk_high_ns) fclk = 1'b1;
      #(fclk_high_ns) fclk = 1'b0;
    end
  end

  always @(posedge fclk) cycle++;

  // Reset pins are driven here, a tenth of a nanosecond after the falling edge
  // at which the steps ask for them. Pins written from class methods do not
  // always wake the logic that reads them.
  logic rst_n_request = 0;
  logic rx_rst_n_request = 0;
  logic test_mode_request = 0;
  always @(negedge fclk) begin
    #0.1;
    rst_n = rst_n_request;
    rx_rst_n = rx_rst_n_request;
    test_mode = test_mode_request;
  end

  function automatic real wrap(real value);
    return value - $floor(value);
  endfunction

  function automatic void lane_phase(int lane, real phase_ns);
    case (lane)
      0: u_lane0.phase_ns = phase_ns;
      1: u_lane1.phase_ns = phase_ns;
      2: u_lane2.phase_ns = phase_ns;
      default: u_lane3.phase_ns = phase_ns;
    endcase
  endfunction

  // Lane K presents its share DK ns after the generator. A new phase stretches
  // one low phase of the lane clock, so the lanes must be idle.
  function automatic void set_lane_delays(real d0, real d1, real d2, real d3);
    real wanted [4];
    wanted = '{d0, d1, d2, d3};
    for (int k = 0; k < 4; k++) lane_phase(k, wrap(GENERATOR_NS + wanted[k] - 0.5));
  endfunction

  function automatic void lane_run(int lane, bit run);
    case (lane)
      0: u_lane0.running = run;
      1: u_lane1.running = run;
      2: u_lane2.running = run;
      default: u_lane3.running = run;
    endcase
  endfunction

  initial begin
    set_lane_delays(0.1, 0.35, 0.6, 0.85);
    for (int k = 0; k < 4; k++) lane_run(k, 1);
  end

  function automatic int lane_queue(int lane);
    case (lane)
      0: return u_lane0.queue.size();
      1: return u_lane1.queue.size();
      2: return u_lane2.queue.size();
      default: return u_lane3.queue.size();
    endcase
  endfunction

  function automatic void lane_push(int lane, logic [159:0] word, int beat);
    case (lane)
      0: u_lane0.push(word, beat);
      1: u_lane1.push(word, beat);
      2: u_lane2.push(word, beat);
      default: u_lane3.push(word, beat);
    endcase
  endfunction

  function automatic void lanes_clear();
    u_lane0.clear();
    u_lane1.clear();
    u_lane2.clear();
    u_lane3.clear();
  endfunction

  // beats

  typedef struct {
    beat_t      beat;
    int         mode;
    bit [3:0]   drop;
    logic [3:0] offset [4];
    bit [3:0]   parity_flip;
  } entry_t;

  typedef struct {
    beat_t    beat;
    int       mode;
    bit [3:0] seen;
    longint   edge_at [4];
  } record_t;

  entry_t     beat_queue [$];
  record_t    records [int];
  int         next_beat = 0;
  logic [3:0] sequence_number = 0;
  int         window_mode = APPLY;
  int         maybe [COUNTERS];
  longint     beats_sent = 0;
  int         two_ndr_beats = 0;
  int         same_tag_beats = 0;
  int         partial_transfers = 0;
  entry_t     repeat_entry;
  int         repeat_left = 0;
  int         inject = 0;
  int         injected = 0;
  int         last_injection = -1;

  function automatic entry_t empty_entry();
    entry_t entry;
    entry.beat.payload = '0;
    entry.beat.data = random.line();
    entry.beat.parity = byte_parity(entry.beat.data);
    entry.mode = APPLY;
    entry.drop = 0;
    entry.parity_flip = 0;
    for (int k = 0; k < 4; k++) entry.offset[k] = 0;
    return entry;
  endfunction

  function automatic void send_entry(entry_t entry);
    int id = next_beat;
    next_beat++;
    for (int k = 0; k < 4; k++) begin
      if (!entry.drop[k]) begin
        logic [159:0] word = lane_word(entry.beat, k, sequence_number + entry.offset[k]);
        if (entry.parity_flip[k]) word[149] = ~word[149];
        lane_push(k, word, id);
      end
    end
    sequence_number++;
    beats_sent++;
    if (entry.beat.payload.ndr0_valid && entry.beat.payload.ndr1_valid) two_ndr_beats++;
    if (entry.beat.payload.data_valid && entry.beat.payload.mask != 4'hF) partial_transfers++;
    if (entry.beat.payload.data_valid
        && ((entry.beat.payload.ndr0_valid && entry.beat.payload.ndr0_tag == entry.beat.payload.tag)
            || (entry.beat.payload.ndr1_valid && entry.beat.payload.ndr1_tag == entry.beat.payload.tag)))
      same_tag_beats++;
    if (entry.mode != DISCARD && entry.drop == 0) begin
      record_t record;
      record.beat = entry.beat;
      record.mode = entry.mode;
      record.seen = 0;
      records[id] = record;
    end
  endfunction

  function automatic void finish_beat(int id);
    record_t record = records[id];
    longint whole = 0;
    longint chunk = 0;
    int mode = record.mode;
    string reason;
    records.delete(id);
    for (int k = 0; k < 4; k++) begin
      if (record.edge_at[k] > whole) whole = record.edge_at[k];
      if (record.beat.payload.data_valid && record.beat.payload.mask[k] && record.edge_at[k] > chunk)
        chunk = record.edge_at[k];
    end
    if (chunk == 0) chunk = whole;
    if (mode == APPLY) mode = window_mode;
    case (mode)
      APPLY: model.beat(record.beat, whole, chunk);
      DEFER: begin
        reason = model.defer(record.beat);
        if (reason != "") fail({"bench: ", reason});
      end
      MAYBE: begin
        payload_t payload = record.beat.payload;
        maybe[DATA_ERR] += payload.data_valid;
        maybe[NDR_ERR] += payload.ndr0_valid + payload.ndr1_valid;
      end
      default: ;
    endcase
  endfunction

  function automatic void note_share(int lane, int id);
    if (id < 0 || !records.exists(id)) return;
    records[id].seen[lane] = 1;
    records[id].edge_at[lane] = cycle;
    if (records[id].seen == 4'hF) finish_beat(id);
  endfunction

  always @(posedge lane_clock[0]) note_share(0, u_lane0.presented);
  always @(posedge lane_clock[1]) note_share(1, u_lane1.presented);
  always @(posedge lane_clock[2]) note_share(2, u_lane2.presented);
  always @(posedge lane_clock[3]) note_share(3, u_lane3.presented);

  function automatic bit beats_pending();
    return beat_queue.size() > 0 || records.size() > 0
        || lane_queue(0) > 0 || lane_queue(1) > 0 || lane_queue(2) > 0 || lane_queue(3) > 0;
  endfunction

  // traffic

  typedef struct {
    int tag;
    bit [3:0] mask;
    bit poison;
    longint ready;
  } transfer_t;

  typedef struct {
    int tag;
    logic [3:0] opcode;
    longint ready;
  } completion_t;

  typedef struct {
    int unordered;
    int write;
    int completion;
    int streams;
    int split;
    int delay;
    int outstanding;
    int rate;
    int parity;
    int poison;
    int junk_parity;
    int pair;
    int same_beat;
  } profile_t;

  profile_t     profile;
  transfer_t    data_work [$];
  completion_t  ndr_work [$];
  logic [511:0] plan_line [TAGS];
  logic [63:0]  plan_parity [TAGS];
  int           work_left [TAGS];
  bit           reserved [TAGS];
  bit           offered [TAGS];
  bit           traffic_on = 0;
  bit           allocating = 0;
  longint       allocation_limit = 0;
  longint       allocations = 0;
  int           next_transaction = 1;

  function automatic profile_t default_profile();
    profile_t value;
    value.unordered = 25;
    value.write = 25;
    value.completion = 35;
    value.streams = STREAMS;
    value.split = 50;
    value.delay = 40;
    value.outstanding = 160;
    value.rate = 60;
    value.parity = 0;
    value.poison = 0;
    value.junk_parity = 10;
    value.pair = 50;
    value.same_beat = 50;
    return value;
  endfunction

  function automatic void new_line(int tag);
    plan_line[tag] = random.line();
    plan_parity[tag] = byte_parity(plan_line[tag]);
  endfunction

  function automatic void add_transfer(int tag, bit [3:0] mask, longint ready, bit poison = 0);
    transfer_t transfer;
    transfer.tag = tag;
    transfer.mask = mask;
    transfer.poison = poison;
    transfer.ready = ready;
    data_work.push_back(transfer);
    work_left[tag]++;
  endfunction

  function automatic void add_completion(int tag, logic [3:0] opcode, longint ready);
    completion_t completion;
    completion.tag = tag;
    completion.opcode = opcode;
    completion.ready = ready;
    ndr_work.push_back(completion);
    work_left[tag]++;
  endfunction

  // Chunks and NDR of a taken allocation, spread over beats
  function automatic void plan(int tag, longint taken);
    alloc_t request = model.allocation[tag];
    if (!request.write) begin
      bit [3:0] masks [4] = '{4'h0, 4'h0, 4'h0, 4'h0};
      int groups = random.chance(profile.split) ? 1 + random.below(4) : 1;
      int poisoned = random.chance(profile.poison) ? random.below(groups) : -1;
      new_line(tag);
      if (random.chance(profile.parity)) begin
        int bit_index = random.below(64);
        plan_parity[tag][bit_index] = ~plan_parity[tag][bit_index];
      end
      for (int k = 0; k < 4; k++) masks[random.below(groups)][k] = 1'b1;
      for (int g = 0; g < groups; g++)
        if (masks[g] != 0)
          add_transfer(tag, masks[g], taken + GAP + random.below(profile.delay + 1), g == poisoned);
    end
    if (request.write || request.needs_completion)
      add_completion(tag, random.below(4), taken + GAP + random.below(profile.delay + 1));
  endfunction

  function automatic int pick(int limit, int count);
    int choice = random.below(limit);
    return (choice < count) ? choice : 0;
  endfunction

  // One beat from the planned work: a data transfer and up to two NDRs
  function automatic bit build_beat(output entry_t entry);
    int eligible [$];
    int chosen = -1;
    int tag = -1;
    int slots = 0;
    entry = empty_entry();

    for (int i = 0; i < data_work.size() && eligible.size() < 4; i++)
      if (data_work[i].ready <= cycle) eligible.push_back(i);
    if (eligible.size() > 0) begin
      transfer_t transfer;
      chosen = eligible[pick(6, eligible.size())];
      transfer = data_work[chosen];
      data_work.delete(chosen);
      tag = transfer.tag;
      work_left[tag]--;
      entry.beat.payload.data_valid = 1;
      entry.beat.payload.tag = tag;
      entry.beat.payload.mask = transfer.mask;
      entry.beat.payload.poison = transfer.poison;
      for (int k = 0; k < 4; k++) begin
        if (transfer.mask[k]) begin
          entry.beat.data[128*k +: 128] = plan_line[tag][128*k +: 128];
          entry.beat.parity[16*k +: 16] = plan_parity[tag][16*k +: 16];
        end else if (random.chance(profile.junk_parity)) begin
          int bit_index = 16 * k + random.below(16);
          entry.beat.parity[bit_index] = ~entry.beat.parity[bit_index];
        end
      end
    end

    if (tag >= 0 && random.chance(profile.same_beat)) begin
      for (int i = 0; i < ndr_work.size(); i++) begin
        if (ndr_work[i].tag == tag && ndr_work[i].ready <= cycle) begin
          put_ndr(entry, slots, tag, ndr_work[i].opcode);
          slots++;
          work_left[tag]--;
          ndr_work.delete(i);
          break;
        end
      end
    end
    for (int i = 0; i < ndr_work.size() && slots < 2; ) begin
      if (ndr_work[i].ready <= cycle && (slots == 0 || random.chance(profile.pair))) begin
        put_ndr(entry, slots, ndr_work[i].tag, ndr_work[i].opcode);
        slots++;
        work_left[ndr_work[i].tag]--;
        ndr_work.delete(i);
      end else begin
        i++;
        if (slots > 0) break;
      end
    end
    return tag >= 0 || slots > 0;
  endfunction

  function automatic void put_ndr(ref entry_t entry, input int slot, input int tag, input logic [3:0] opcode);
    if (slot == 0) begin
      entry.beat.payload.ndr0_valid = 1;
      entry.beat.payload.ndr0_tag = tag;
      entry.beat.payload.ndr0_opcode = opcode;
    end else begin
      entry.beat.payload.ndr1_valid = 1;
      entry.beat.payload.ndr1_tag = tag;
      entry.beat.payload.ndr1_opcode = opcode;
    end
  endfunction

  function automatic void put_data(ref entry_t entry, input int tag, input bit [3:0] mask, input bit poison = 0);
    entry.beat.payload.data_valid = 1;
    entry.beat.payload.tag = tag;
    entry.beat.payload.mask = mask;
    entry.beat.payload.poison = poison;
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        entry.beat.data[128*k +: 128] = plan_line[tag][128*k +: 128];
        entry.beat.parity[16*k +: 16] = plan_parity[tag][16*k +: 16];
      end
    end
  endfunction

  function automatic bit in_flight(int tag);
    foreach (records[id]) begin
      payload_t payload = records[id].beat.payload;
      if ((payload.data_valid && payload.tag == tag) || (payload.ndr0_valid && payload.ndr0_tag == tag)
          || (payload.ndr1_valid && payload.ndr1_tag == tag))
        return 1;
    end
    return 0;
  endfunction

  // A busy tag that cannot complete before a beat sent now is applied
  function automatic int settled_tag(bit write, bit needs_chunk);
    int start = random.below(TAGS);
    for (int i = 0; i < TAGS; i++) begin
      int tag = (start + i) % TAGS;
      if (model.busy[tag] && !model.complete(tag) && model.allocation[tag].write == write && !in_flight(tag)
          && (!needs_chunk || (model.chunks[tag] != 0 && !model.allocation[tag].needs_completion)))
        return tag;
    end
    return -1;
  endfunction

  // One error beat for the random run
  function automatic bit build_injection(output entry_t entry);
    int kind = random.below(8);
    int tag;
    entry = empty_entry();
    if (kind == last_injection && kind >= 6) return 0;
    case (kind)
      0: put_ndr(entry, 0, 8'hF0 + random.below(16), random.below(16));
      1: begin
        entry.beat.payload.data_valid = 1;
        entry.beat.payload.tag = 8'hF0 + random.below(16);
        entry.beat.payload.mask = 1 + random.below(15);
        entry.beat.payload.poison = random.next() & 1;
      end
      2: put_ndr(entry, random.below(2), random.below(TAGS), 4 + random.below(12));
      3: begin
        tag = settled_tag(0, 1);
        if (tag < 0) return 0;
        put_data(entry, tag, model.chunks[tag] | (random.below(16) & ~model.chunks[tag]), random.next() & 1);
      end
      4: begin
        tag = settled_tag(1, 0);
        if (tag < 0) return 0;
        put_data(entry, tag, 1 + random.below(15));
      end
      5: begin
        tag = settled_tag(0, 1);
        if (tag < 0) return 0;
        put_ndr(entry, 0, tag, random.below(4));
      end
      6: begin
        put_ndr(entry, 0, 8'hF0 + random.below(16), 0);
        entry.parity_flip = 1 + random.below(15);
        entry.mode = DISCARD;
        model.count(HEADER_ERR);
      end
      default: begin
        entry.offset[random.below(4)] = 1 + random.below(15);
        entry.mode = DISCARD;
        model.count(ALIGN_ERR);
      end
    endcase
    last_injection = kind;
    return 1;
  endfunction

  // generator, one beat per lane clock period at most
  initial begin
    #(GENERATOR_NS);
    forever begin
      generate_beat();
      #1.0;
    end
  end

  task automatic generate_beat();
    entry_t entry;
    for (int k = 0; k < 4; k++) if (lane_queue(k) >= 2) return;
    if (beat_queue.size() > 0) begin
      entry = beat_queue.pop_front();
      send_entry(entry);
    end else if (repeat_left > 0) begin
      repeat_left--;
      send_entry(repeat_entry);
    end else if (traffic_on && inject > 0 && random.chance(inject) && build_injection(entry)) begin
      send_entry(entry);
      injected++;
    end else if (traffic_on && build_beat(entry)) begin
      last_injection = -1;
      send_entry(entry);
    end
  endtask

  // allocation port

  typedef struct {
    alloc_t request;
    bit     traffic;
    longint not_before;
    int     outcome;
  } offer_t;

  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;
  localparam int FREE   = 2;

  // allocations taken while their tag was still waiting to be sent
  offer_t either_offer [int];
  longint either_edge [int];

  offer_t offers [$];
  longint taken_at [TAGS];

  // allocations taken around a flush, lost or not as the pins show
  bit     lost_either [TAGS];

  function automatic alloc_t request_for(int tag, int stream, bit unordered, bit write, bit needs_completion);
    alloc_t request;
    request.tag = tag;
    request.stream = stream;
    request.unordered = unordered;
    request.write = write;
    request.needs_completion = needs_completion;
    request.requester_id = random.next();
    request.transaction_id = next_transaction;
    next_transaction++;
    return request;
  endfunction

  function automatic void offer(alloc_t request, bit traffic = 0, longint not_before = 0, int outcome = ACCEPT);
    offer_t item;
    item.request = request;
    item.traffic = traffic;
    item.not_before = not_before;
    item.outcome = outcome;
    offers.push_back(item);
    offered[request.tag] = 1;
  endfunction

  function automatic int free_tag();
    int start = random.below(TAGS);
    for (int i = 0; i < TAGS; i++) begin
      int tag = (start + i) % TAGS;
      if (!model.busy[tag] && !reserved[tag] && !offered[tag] && work_left[tag] == 0) return tag;
    end
    return -1;
  endfunction

  function automatic void traffic_allocation();
    int tag;
    bit unordered;
    if (!allocating || offers.size() > 0 || !random.chance(profile.rate)) return;
    if (allocation_limit > 0 && allocations >= allocation_limit) return;
    if (model.outstanding() >= profile.outstanding) return;
    tag = free_tag();
    if (tag < 0) return;
    unordered = random.chance(profile.unordered);
    offer(request_for(tag, unordered ? random.below(32) : random.below(profile.streams), unordered,
                      random.chance(profile.write), random.chance(profile.completion)), 1);
    allocations++;
  endfunction

  // Taken at the next edge when alloc_ready is high now
  function automatic void drive_allocation();
    if (offers.size() > 0 && offers[0].not_before <= cycle) begin
      offer_t item = offers[0];
      alloc_valid <= 1'b1;
      alloc_data <= item.request;
      if (alloc_ready && item.outcome == FREE && model.busy[item.request.tag]) begin
        either_offer[item.request.tag] = item;
        either_edge[item.request.tag] = cycle + 1;
        void'(offers.pop_front());
        offered[item.request.tag] = 0;
      end else if (alloc_ready) begin
        bit accepted = model.allocate(item.request);
        void'(offers.pop_front());
        offered[item.request.tag] = 0;
        if (accepted) taken_at[item.request.tag] = cycle + 1;
        if (item.outcome != FREE && accepted != (item.outcome == ACCEPT))
          fail($sformatf("bench: allocation of tag 0x%02h %s by the model", item.request.tag,
                         accepted ? "accepted" : "refused"));
        if (accepted && item.traffic) plan(item.request.tag, cycle + 1);
        else if (accepted && !item.request.write) new_line(item.request.tag);
      end
    end else begin
      alloc_valid <= 1'b0;
      alloc_data <= {random.next(), random.next()};
    end
  endfunction

  // cycle engine

  typedef struct {
    int     tag;
    longint at;
    int     source;
    logic [1:0] status;
  } sent_t;

  sent_t        sent [$];
  int           reuse_tag = -1;
  int           reuse_stream = 0;
  int           most_waiting = 0;
  bit           have_last = 0;
  logic [575:0] last_line = 0;
  logic [39:0]  last_cmp = 0;
  bit           record_latency = 0;

  // alloc_ready expectation, with a window in which it may move once
  bit     ready_expected = 0;
  longint ready_end = 0;
  bit     ready_moved = 0;
  bit     ready_free = 0;
  bit     lanes_held = 0;
  logic [3:0] overrun_expected = 0;
  bit     lost_guard = 0;
  bit     free_ctrl = 0;
  longint reset_at = -1;

  function automatic void expect_ready(bit value, longint window_end);
    ready_expected = value;
    ready_end = window_end;
    ready_moved = 0;
    ready_free = 0;
  endfunction

  function automatic void check_ready();
    if (ready_free) return;
    if (cycle <= ready_end) begin
      if (alloc_ready == ready_expected) ready_moved = 1;
      else if (ready_moved) fail("alloc_ready moved back inside its settling window");
    end else if (alloc_ready !== ready_expected) begin
      fail($sformatf("alloc_ready %b, expected %b", alloc_ready, ready_expected));
    end
  endfunction

  function automatic void take_response();
    string reason;
    int tag;
    int latency;
    int source;
    cmp_t cmp = rsp_cmp;
    if (cmp.status == STATUS_LOST && lost_guard && alloc_ready === 1'b1)
      fail("alloc_ready still high when a lost tag was sent");
    if (model.credits == 0) fail("response sent without a credit");
    else model.credits--;
    tag = by_transaction_tag(cmp.transaction_id);
    source = (tag >= 0) ? (model.allocation[tag].unordered ? STREAMS : int'(model.allocation[tag].stream)) : -1;
    // Latency runs from the lane edge of the last chunk to the first fclk edge that samples rsp_valid high.
    latency = (tag >= 0) ? int'(cycle + 1 - model.complete_edge[tag]) : 0;
    if (tag >= 0 && lost_either[tag] && model.busy[tag]) begin
      model.lost[tag] = (cmp.status == STATUS_LOST);
      lost_either[tag] = 0;
    end
    tag = model.response(cmp, rsp_line, cycle, reason);
    if (tag < 0) begin
      fail(reason);
    end else begin
      sent_t item;
      item.tag = tag;
      item.at = cycle;
      item.source = source;
      item.status = cmp.status;
      sent.push_back(item);
      if (record_latency && latency > worst_latency) worst_latency = latency;
      if (either_offer.exists(tag)) begin
        if (either_edge[tag] <= cycle - 2) begin
          model.count(ALLOC_ERR);
          model.refused++;
        end else begin
          void'(model.allocate(either_offer[tag].request));
          model.tentative[tag] = 1;
          taken_at[tag] = either_edge[tag];
          new_line(tag);
        end
        either_offer.delete(tag);
        either_edge.delete(tag);
      end
      if (tag == reuse_tag) begin
        offer_t again;
        again.request = request_for(tag, reuse_stream, 0, 0, 0);
        again.traffic = 0;
        again.not_before = 0;
        again.outcome = ACCEPT;
        offers.push_front(again);
        offered[tag] = 1;
        reuse_tag = -1;
      end
    end
    response_total++;
  endfunction

  function automatic int by_transaction_tag(logic [19:0] transaction);
    return model.by_transaction.exists(int'(transaction)) ? model.by_transaction[int'(transaction)] : -1;
  endfunction

  always @(negedge fclk) engine();

  task automatic engine();
    string problem;
    bit credit_in = rsp_credit;

    if (reset_at >= 0 && cycle >= reset_at) begin
      model.fabric_reset();
      reset_at = -1;
    end


    // The register port goes first, because a flush can act in the first edge of its data phase.
    problem = ahb.step(cycle, ahb_hreadyout, ahb_hresp, ahb_hrdata, checking);
    if (problem != "") fail(problem);
    ahb_hsel <= ahb.hsel;
    ahb_haddr <= ahb.haddr;
    ahb_htrans <= ahb.htrans;
    ahb_hwrite <= ahb.hwrite;
    ahb_hsize <= ahb.hsize;
    ahb_hwdata <= ahb.hwdata;
    ahb_hready <= ahb.hready;
    if (ahb.started) ahb_started(ahb.started_request);
    if (ahb.finished) ahb_finished(ahb.finished_request, ahb.finished_result);

    // response port
    if (checking) begin
      if (model.armed && credit_in) begin
        model.credits++;
        if (model.credits > CREDITS) fail("bench: the mesh returned more credits than responses");
      end
      if (rsp_valid === 1'b1) begin
        take_response();
        last_line = rsp_line;
        last_cmp = rsp_cmp;
        have_last = 1;
      end else if (rsp_valid !== 1'b0) begin
        fail("rsp_valid unknown");
      end else if (have_last && (rsp_line !== last_line || rsp_cmp !== last_cmp)) begin
        fail("rsp_line or rsp_cmp changed without rsp_valid");
      end
      check_ready();
    end
    rsp_credit <= sink.step(cycle, checking && rsp_valid === 1'b1);

    // allocation port
    traffic_allocation();
    drive_allocation();

  endtask

  function automatic bit legal(request_t request);
    logic [11:0] address = request.address;
    if (request.size != 2 || address[1:0] != 0) return 0;
    if (address == ADDRESS_CTRL || address == ADDRESS_CMD || address == ADDRESS_STATUS) return 1;
    return address >= counter_address(0) && address <= counter_address(COUNTERS - 1);
  endfunction

  // The block may act on a write from the first edge of its data phase.
  function automatic void ahb_started(request_t request);
    if (request.write && legal(request) && (request.address == ADDRESS_CTRL || request.address == ADDRESS_CMD))
      ready_free = 1;
    if (request.write && legal(request) && request.address == ADDRESS_CMD && request.wdata[0]) begin
      model.mark_lost(cycle + 3);
      model.enable = 0;
      lost_guard = 1;
    end
  endfunction

  function automatic void ahb_finished(request_t request, result_t result);
    if (!request.write || !legal(request) || result.error) return;
    case (request.address)
      ADDRESS_CTRL: begin
        if (free_ctrl) return;
        model.enable = request.wdata[0] && !lanes_held;
        if (model.enable) begin
          model.armed = 1;
          lost_guard = 0;
        end
        expect_ready(model.enable, cycle + 4);
      end
      ADDRESS_CMD: begin
        if (request.wdata[0] && window_mode == DEFER) window_mode = APPLY;
        expect_ready(model.enable, cycle + 6);
      end
      ADDRESS_STATUS: ;
      default: model.counter[(request.address - counter_address(0)) / 4] = 0;
    endcase
  endfunction

  // Timed steps live in a class so that the simulator does not copy them into
  // every caller.
  class rru_steps;

    // steps

    task wait_cycles(int count);
      repeat (count) @(negedge fclk);
    endtask

    task wait_offers(int limit = 2000);
      longint start = cycle;
      while (offers.size() > 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("allocation of tag 0x%02h not taken", offers[0].request.tag));
          offers.delete();
          return;
        end
        @(negedge fclk);
      end
    endtask

    // Every planned beat at the pins, and time for the block to apply it
    task wait_quiet(int limit = 20000);
      longint start = cycle;
      while (offers.size() > 0 || beats_pending() || (traffic_on && (data_work.size() > 0 || ndr_work.size() > 0))) begin
        if (cycle - start > limit) begin
          fail("planned traffic did not reach the pins");
          return;
        end
        @(negedge fclk);
      end
      wait_cycles(GAP + 4);
    endtask

    // as above, with every response back and every credit returned
    task wait_drained(int limit = 20000);
      longint start = cycle;
      wait_quiet(limit);
      while (model.outstanding() > 0 || (!sink.hold && sink.owed() > 0)) begin
        if (cycle - start > limit) begin
          fail($sformatf("%0d tags never came back", model.outstanding()));
          return;
        end
        @(negedge fclk);
      end
      wait_cycles(4);
    endtask

    task wait_responses(longint count, int limit = 2000, string what = "");
      longint start = cycle;
      while (sent.size() < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s%0d responses expected, %0d seen", (what == "") ? "" : {what, ": "}, count, sent.size()));
          return;
        end
        @(negedge fclk);
      end
    endtask

    task ahb_wait(int id);
      longint start = cycle;
      while (!ahb.results.exists(id)) begin
        if (cycle - start > 3000) begin
          fail("AHB-Lite transfer did not complete");
          return;
        end
        @(negedge fclk);
      end
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] value);
      int id = ahb.issue(0, address);
      ahb_wait(id);
      value = ahb.results[id].rdata;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] value);
      int id = ahb.issue(1, address, value);
      ahb_wait(id);
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    // An illegal transfer gets ERROR and changes nothing
    task reg_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] value = 0);
      int id = ahb.issue(write, address, value, size, ERROR);
      ahb_wait(id);
    endtask

    task check_counters(string what);
      for (int c = 0; c < COUNTERS; c++) begin
        logic [31:0] value;
        int highest = model.counter[c] + maybe[c];
        if (highest > 16'hFFFF) highest = 16'hFFFF;
        reg_read(counter_address(c), value);
        if (value > highest || value < model.counter[c]) begin
          if (maybe[c] == 0)
            fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(c), value, model.counter[c]));
          else
            fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, counter_name(c), value, model.counter[c],
                           highest));
        end
      end
    endtask

    task clear_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        reg_write(counter_address(c), random.next());
        maybe[c] = 0;
      end
      check_counters("after clearing");
    endtask

    // STATUS fields, where -1 leaves a field unchecked
    task check_status(string what, int credits, int armed, int in_reset, int aligned, int peak_limit,
                                output logic [31:0] value);
      reg_read(ADDRESS_STATUS, value);
      if (credits >= 0 && value[4:0] != credits)
        fail($sformatf("%s: STATUS credits %0d, expected %0d", what, value[4:0], credits));
      if (armed >= 0 && value[5] != armed)
        fail($sformatf("%s: STATUS credit return armed %0d, expected %0d", what, value[5], armed));
      if (in_reset >= 0 && value[11:8] != in_reset)
        fail($sformatf("%s: STATUS lanes in reset %b, expected %b", what, value[11:8], 4'(in_reset)));
      if (aligned >= 0 && value[12] != aligned)
        fail($sformatf("%s: STATUS lanes aligned %0d, expected %0d", what, value[12], aligned));
      if (value[19:16] != overrun_expected)
        fail($sformatf("%s: STATUS.OVERRUN %b, expected %b", what, value[19:16], overrun_expected));
      if (peak_limit >= 0 && value[27:24] > peak_limit)
        fail($sformatf("%s: STATUS.FIFO_PEAK %0d above %0d", what, value[27:24], peak_limit));
      if ({value[31:28], value[23:20], value[15:13], value[7:6]} != 0)
        fail($sformatf("%s: STATUS unused bits set in 0x%08h", what, value));
    endtask

    task wait_lanes_up(int limit = 400);
      longint start = cycle;
      logic [31:0] value;
      do begin
        reg_read(ADDRESS_STATUS, value);
        if (cycle - start > limit) begin
          fail($sformatf("STATUS shows lanes %b in reset", value[11:8]));
          return;
        end
      end while (value[11:8] != 0);
      lanes_held = 0;
    endtask

    task enable();
      wait_lanes_up();
      reg_write(ADDRESS_CTRL, 32'h1);
      reg_expect(ADDRESS_CTRL, 32'h1, "enable");
    endtask

    task power_up();
      logic [31:0] value;
      // Outputs are judged once the reset has reached every flop, even from a
      // random or all-ones start.
      wait_cycles(12);
      checking = 1;
      expect_ready(0, 0);
      wait_cycles(4);
      rst_n_request = 1;
      rx_rst_n_request = 1;
      wait_cycles(24);
      check_status("after reset", CREDITS, 0, 0, 0, 0, value);
      check_counters("after reset");
      enable();
      check_status("after enable", CREDITS, 1, 0, 0, 0, value);
    endtask

    task verdict();
      if (failures == 0 && first_failure == "") $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
      $finish;
    endtask

    task finish_run();
      logic [31:0] value;
      allocating = 0;
      sink.hold = 0;
      wait_drained();
      check_counters("end of run");
      check_status("end of run", CREDITS, model.armed, 0, -1, -1, value);
      if (model.outstanding() != 0) fail($sformatf("%0d tags outstanding at the end", model.outstanding()));
      if (sent.size() == 0) fail("no response in the run");
      $display("run %s: %0d responses, %0d beats, %0d allocations taken, %0d refused, %0d cycles", test_name,
               response_total, beats_sent, model.accepted, model.refused, cycle);
    endtask

    // beats
    task send(entry_t entry);
      beat_queue.push_back(entry);
    endtask

    task send_line(int tag, bit [3:0] mask = 4'hF, bit poison = 0);
      entry_t entry = empty_entry();
      put_data(entry, tag, mask, poison);
      send(entry);
    endtask

    task send_ndr(int tag, logic [3:0] opcode = 0);
      entry_t entry = empty_entry();
      put_ndr(entry, 0, tag, opcode);
      send(entry);
    endtask

    task wait_beats(int settle = GAP + 4);
      longint start = cycle;
      while (beats_pending()) begin
        if (cycle - start > 40000) begin
          fail("beats did not reach the pins");
          return;
        end
        @(negedge fclk);
      end
      wait_cycles(settle);
    endtask

    // allocation and the wait for its data gap
    task allocate(int tag, int stream, bit unordered = 0, bit write = 0, bit needs_completion = 0,
                            int outcome = ACCEPT);
      offer(request_for(tag, stream, unordered, write, needs_completion), 0, 0, outcome);
      wait_offers();
    endtask

    task settle_allocations();
      wait_cycles(GAP + 2);
    endtask

    // fabric and receive resets, each between two edges
    task fabric_reset_fall();
      @(negedge fclk);
      rst_n_request = 0;
        reset_at = cycle + 4;
      have_last = 0;
      lanes_held = 1;
      model.lost_ok = 1;
      model.enable = 0;
      expect_ready(0, cycle + 5);
    endtask

    task fabric_reset_rise();
      rst_n_request = 1;
    endtask

    task rx_reset_fall();
      @(negedge fclk);
      rx_rst_n_request = 0;
      lanes_held = 1;
      lost_guard = 1;
      model.mark_lost(cycle + 4);
      model.enable = 0;
      expect_ready(0, cycle + 7);
      beat_queue.delete();
      lanes_clear();
      records.delete();
      data_work.delete();
      ndr_work.delete();
      for (int t = 0; t < TAGS; t++) work_left[t] = 0;
    endtask

    task start_traffic(profile_t value, longint count);
      profile = value;
      allocation_limit = allocations + count;
      allocating = 1;
      traffic_on = 1;
    endtask

    task run_traffic(profile_t value, longint count, int limit = 40000);
      longint start = cycle;
      start_traffic(value, count);
      while (allocations < allocation_limit) begin
        if (cycle - start > limit) begin
          fail("traffic stalled");
          return;
        end
        @(negedge fclk);
      end
      allocating = 0;
    endtask

    function void reserve(int first, int last);
      for (int t = first; t <= last; t++) reserved[t] = 1;
    endfunction

    // runs

    // ordered and unordered reads and writes on every stream
    task test_ordered();
      profile_t value = default_profile();
      int per_stream [STREAMS];
      power_up();
      sink.latency = 1;
      sink.spread = 7;
      run_traffic(value, 1200);
      finish_run();
      for (int s = 0; s < STREAMS; s++) per_stream[s] = 0;
      foreach (sent[i]) if (sent[i].source < STREAMS) per_stream[sent[i].source]++;
      for (int s = 0; s < STREAMS; s++) if (per_stream[s] == 0) fail($sformatf("bench: stream %0d carried nothing", s));
      if (two_ndr_beats == 0 || same_tag_beats == 0 || partial_transfers == 0)
        fail("bench: traffic lacked two-NDR beats, data and NDR for one tag, or partial chunks");
      $display("beats with two NDRs %0d, with data and NDR for one tag %0d, partial transfers %0d", two_ndr_beats,
               same_tag_beats, partial_transfers);
    endtask

    // every error counter
    task test_errors();
      entry_t entry;
      logic [31:0] value;
      string reason;
      int id;
      power_up();
      reserve(8'hF0, 8'hFF);
      sink.latency = 4;

      // allocation of a busy tag and of a bad stream
      allocate(8'h10, 2);
      allocate(8'h10, 5, 1, 0, 0, REFUSE);
      allocate(8'h11, STREAMS, 0, 0, 0, REFUSE);
      allocate(8'h11, 31, 0, 0, 0, REFUSE);
      allocate(8'h12, 31, 1);
      allocate(8'h13, 0, 0, 1);
      allocate(8'h13, 0, 0, 0, 0, REFUSE);
      settle_allocations();
      check_counters("allocation errors");

      // data for a free tag and a write, repeated chunks with poison and bad parity
      send_line(8'hF0);
      send_line(8'h13);
      send_line(8'h10, 4'b0011);
      entry = empty_entry();
      put_data(entry, 8'h10, 4'b0110, 1);
      entry.beat.parity[32] = ~entry.beat.parity[32];
      send(entry);
      send_line(8'h10, 4'b0001);
      wait_beats();
      check_counters("data errors");
      send_line(8'h10, 4'b1100);
      send_line(8'h12);
      send_ndr(8'h13, 4'h2);
      wait_drained();
      check_counters("data errors completed");

      // unexpected NDRs
      allocate(8'h20, 1, 0, 1);
      allocate(8'h21, 1, 0, 0, 1);
      allocate(8'h22, 2);
      allocate(8'h23, 3, 0, 1);
      allocate(8'h24, 4, 0, 0, 1);
      settle_allocations();
      send_ndr(8'hF1);
      send_ndr(8'h20, 4'h4);
      send_ndr(8'h20, 4'h9);
      send_ndr(8'h20, 4'hF);
      send_ndr(8'h22, 4'h1);
      entry = empty_entry();
      put_ndr(entry, 0, 8'h21, 4'h3);
      put_ndr(entry, 1, 8'h21, 4'h0);
      send(entry);
      entry = empty_entry();
      put_ndr(entry, 0, 8'hF2, 4'h0);
      put_ndr(entry, 1, 8'hF3, 4'h1);
      send(entry);
      wait_beats();
      check_counters("NDR errors");
      entry = empty_entry();
      put_data(entry, 8'h21, 4'hF);
      put_ndr(entry, 0, 8'h23, 4'h2);
      put_ndr(entry, 1, 8'h20, 4'h1);
      send(entry);
      send_line(8'h22);
      entry = empty_entry();
      put_data(entry, 8'h24, 4'hF);
      put_ndr(entry, 1, 8'h24, 4'h0);
      send(entry);
      wait_drained();
      check_counters("NDR errors completed");

      // byte parity and poison
      allocate(8'h30, 5);
      allocate(8'h31, 5);
      allocate(8'h32, 6, 1);
      allocate(8'h33, 6);
      allocate(8'h34, 7, 0, 1);
      settle_allocations();
      plan_parity[8'h30][3] = ~plan_parity[8'h30][3];
      plan_parity[8'h30][40] = ~plan_parity[8'h30][40];
      send_line(8'h30);
      entry = empty_entry();
      put_data(entry, 8'h31, 4'b0111);
      entry.beat.parity[53] = ~entry.beat.parity[53];
      send(entry);
      send_line(8'h31, 4'b1000);
      send_line(8'h32, 4'b0101);
      send_line(8'h32, 4'b1010, 1);
      plan_parity[8'h33][63] = ~plan_parity[8'h33][63];
      send_line(8'h33, 4'hF, 1);
      entry = empty_entry();
      put_data(entry, 8'h34, 4'hF, 1);
      send(entry);
      send_ndr(8'h34);
      wait_drained();
      check_counters("parity and poison");

      // a share parity error drops the beat whole
      allocate(8'h40, 0);
      allocate(8'h41, 0, 0, 1);
      allocate(8'h42, 1);
      settle_allocations();
      entry = empty_entry();
      put_data(entry, 8'h40, 4'hF);
      put_ndr(entry, 0, 8'h41, 4'h0);
      entry.parity_flip = 4'b0100;
      entry.mode = DISCARD;
      send(entry);
      entry = empty_entry();
      put_data(entry, 8'h40, 4'b0011);
      entry.parity_flip = 4'b1001;
      entry.mode = DISCARD;
      send(entry);
      model.count(HEADER_ERR, 2);
      wait_beats();
      check_counters("header errors");
      send_line(8'h40);
      send_ndr(8'h41);

      // three disagreeing sets, dropped and counted
      for (int b = 0; b < 3; b++) begin
        entry = empty_entry();
        put_data(entry, 8'h42, 4'hF);
        entry.offset[2] = 3;
        entry.mode = DISCARD;
        send(entry);
      end
      model.count(ALIGN_ERR, 3);
      send_line(8'h42);
      wait_drained();
      check_counters("sequence disagreement");

      // lane 1 a beat ahead: four sets with one offset, then realignment
      for (int b = 0; b < 5; b++) begin
        entry = empty_entry();
        entry.mode = DISCARD;
        if (b == 0) entry.drop = 4'b0010;
        send(entry);
      end
      model.count(ALIGN_ERR, 4);
      allocate(8'h43, 2);
      settle_allocations();
      send_line(8'h43);
      wait_drained();
      check_counters("realignment");
      check_status("realignment", CREDITS, 1, 0, 1, -1, value);

      // another offset inside the run starts the count again
      for (int b = 0; b < 8; b++) begin
        entry = empty_entry();
        entry.mode = DISCARD;
        if (b == 0) entry.drop = 4'b0010;
        if (b == 2) entry.offset[3] = 5;
        send(entry);
      end
      model.count(ALIGN_ERR, 7);
      allocate(8'h44, 2);
      settle_allocations();
      send_line(8'h44);
      wait_drained();
      check_counters("interrupted realignment");

      // flush in mid-traffic
      test_flush();

      // random traffic with injected errors
      test_random_errors();

      // per-tag sweeps
      sweep_chunks();
      sweep_tags();
      sweep_flush();
      finish_run();
    endtask

    // Lines in both banks with one chunk alone, before or after the other three.
    // The lanes outside a mask carry random bytes that must not be written.
    task sweep_chunks();
      int tags [16];
      bit [3:0] alone [16];
      bit [3:0] first [16];
      for (int i = 0; i < 16; i++) begin
        tags[i] = 8'h08 + 8'h80 * (i / 8) + i % 8;
        alone[i] = 4'b1 << (i % 4);
        first[i] = ((i / 4) % 2) ? alone[i] : ~alone[i];
        allocate(tags[i], i % STREAMS, i % 3 == 0);
      end
      settle_allocations();
      for (int i = 0; i < 16; i++) send_line(tags[i], first[i]);
      wait_beats();
      for (int i = 0; i < 16; i++) send_line(tags[i], ~first[i]);
      wait_drained();
      check_counters("split lines in both banks");
    endtask

    // Every tag half received: an NDR it does not expect, a refused allocation
    // as a write, then the rest of its line
    task sweep_tags();
      entry_t entry;
      for (int t = 0; t < TAGS; t++) offer(request_for(t, t % STREAMS, t % 8 == 7, 0, 0));
      wait_offers();
      settle_allocations();
      for (int t = 0; t < TAGS; t++) begin
        entry = empty_entry();
        put_data(entry, t, 4'b0011);
        put_ndr(entry, t % 2, t, random.below(4));
        send(entry);
      end
      wait_beats();
      check_counters("an NDR for every read without needs_completion");
      for (int t = 0; t < TAGS; t++)
        offer(request_for(t, (t + 3) % STREAMS, t % 2, 1, t % 3 == 0), 0, 0, REFUSE);
      wait_offers();
      settle_allocations();
      check_counters("every busy tag allocated again");
      for (int t = 0; t < TAGS; t++) send_line(t, 4'b1100);
      wait_drained();
      check_counters("every tag after its NDR");
    endtask

    // One flush with all 256 tags allocated and none complete
    task sweep_flush();
      int mark;
      int lost = 0;
      for (int t = 0; t < TAGS; t++) offer(request_for(t, t % STREAMS, t % 4 == 3, t % 3 == 1, t % 3 == 2));
      wait_offers();
      settle_allocations();
      for (int t = 0; t < TAGS; t++) begin
        if (t % 3 == 0) send_line(t, 4'hF ^ (4'b1 << (t % 4)));
        else if (t % 3 == 2) send_line(t);
      end
      wait_beats();
      if (model.waiting_complete() != 0) fail($sformatf("bench: %0d tags complete before the flush", model.waiting_complete()));
      mark = sent.size();
      reg_write(ADDRESS_CMD, 32'h1);
      reg_expect(ADDRESS_CTRL, 32'h0, "after flushing every tag");
      wait_drained();
      for (int i = mark; i < sent.size(); i++) lost += (sent[i].status == STATUS_LOST);
      if (sent.size() - mark != TAGS || lost != TAGS)
        fail($sformatf("flush of every tag: %0d responses, %0d lost", sent.size() - mark, lost));
      check_counters("every tag flushed");
      enable();
    endtask

    task test_flush();
      int lost_read [8];
      int kept [4];
      int lost_write [4];
      int lost_completion [4];
      int window [12];
      int applied = 0;
      string reason;
      logic [31:0] value;
      entry_t entry;

      for (int i = 0; i < 8; i++) begin
        lost_read[i] = 8'h50 + i;
        allocate(lost_read[i], i);
      end
      for (int i = 0; i < 4; i++) begin
        kept[i] = 8'h58 + i;
        allocate(kept[i], i);
        lost_write[i] = 8'h5C + i;
        allocate(lost_write[i], 4 + i, 0, 1);
        lost_completion[i] = 8'h60 + i;
        allocate(lost_completion[i], 20 + i, 1, 0, 1);
      end
      for (int i = 0; i < 12; i++) begin
        window[i] = 8'h64 + i;
        allocate(window[i], 4 + i % 4, i >= 8);
      end
      settle_allocations();
      for (int i = 0; i < 8; i++) send_line(lost_read[i], 4'b0011);
      for (int i = 0; i < 4; i++) send_line(kept[i]);
      for (int i = 0; i < 4; i++) send_line(lost_completion[i]);
      for (int i = 0; i < 12; i++) send_line(window[i], 4'b0111);
      wait_beats();

      // Last chunks meet the flush: each is applied before it or dropped after it.
      window_mode = DEFER;
      for (int i = 0; i < 12; i++) send_line(window[i], 4'b1000);
      wait_cycles(4);
      reg_write(ADDRESS_CMD, 32'h1);
      window_mode = APPLY;
      reg_expect(ADDRESS_CTRL, 32'h0, "after flush");

      // late beats
      for (int i = 0; i < 8; i++) send_line(lost_read[i], 4'b1100);
      for (int i = 0; i < 4; i += 2) begin
        entry = empty_entry();
        put_ndr(entry, 0, lost_write[i], 4'h0);
        put_ndr(entry, 1, lost_write[i + 1], 4'h3);
        send(entry);
      end
      for (int i = 0; i < 4; i++) send_ndr(lost_completion[i]);
      wait_drained();
      reason = model.check_window();
      if (reason != "") fail(reason);
      for (int i = 0; i < 12; i++) applied += (model.window_outcome[window[i]] == 1);
      $display("flush: %0d of 12 last chunks applied before it", applied);
      check_counters("flush");
      check_status("flush", CREDITS, 1, 0, 1, -1, value);

      // the tags work again
      enable();
      for (int i = 0; i < 8; i++) allocate(lost_read[i], i, i[0]);
      settle_allocations();
      for (int i = 0; i < 8; i++) send_line(lost_read[i]);
      wait_drained();
      check_counters("after flush");
    endtask

    // the receive FIFOs at the full lane rate, over lane and fabric phases
    task test_lanes();
      real delays [5][4] = '{'{0.05, 0.30, 0.55, 0.80}, '{0.98, 0.02, 0.50, 0.50}, '{0.40, 0.40, 0.40, 0.40},
                             '{0.01, 0.99, 0.99, 0.01}, '{0.70, 0.10, 0.90, 0.30}};
      profile_t value = full_lines();
      logic [31:0] status;
      power_up();
      sink.latency = 4;
      for (int c = 0; c < 5; c++) begin
        wait_drained();
        set_lane_delays(delays[c][0], delays[c][1], delays[c][2], delays[c][3]);
        wait_cycles(8);
        full_rate(value, 450);
      end
      wait_drained();
      check_status("lanes", CREDITS, 1, 0, 1, 6, status);
      $display("FIGURE fifo_peak %0d", status[27:24]);

      for (int lane = 0; lane < 4; lane++) overrun(lane);
      fabric_reset_fall();
      wait_cycles(8);
      fabric_reset_rise();
      overrun_expected = 0;
      wait_cycles(12);
      wait_lanes_up();
      check_status("after the overruns", CREDITS, 0, 0, 0, -1, status);
      enable();
      run_traffic(value, 100);
      finish_run();
    endtask

    // One lane sends alone, so nothing is popped and its ninth share overruns the FIFO.
    task overrun(int lane);
      entry_t entry;
      logic [31:0] status;
      fabric_reset_fall();
      wait_cycles(8);
      fabric_reset_rise();
      overrun_expected = 0;
      wait_cycles(12);
      wait_lanes_up();
      check_status($sformatf("before lane %0d runs ahead", lane), CREDITS, 0, 0, 0, -1, status);
      for (int b = 0; b < 8; b++) begin
        entry = empty_entry();
        entry.drop = 4'hF ^ (4'b1 << lane);
        entry.mode = DISCARD;
        send(entry);
      end
      wait_beats(8);
      check_status($sformatf("lane %0d eight shares ahead", lane), CREDITS, 0, 0, 0, -1, status);
      for (int b = 0; b < 3; b++) begin
        entry = empty_entry();
        entry.drop = 4'hF ^ (4'b1 << lane);
        entry.mode = DISCARD;
        send(entry);
      end
      wait_beats(8);
      overrun_expected = 4'b1 << lane;
      check_status($sformatf("lane %0d overrun", lane), CREDITS, 0, 0, 0, -1, status);
      wait_cycles(40);
      check_status($sformatf("lane %0d overrun still set", lane), CREDITS, 0, 0, 0, -1, status);
      check_counters($sformatf("lane %0d overrun", lane));
    endtask

    function profile_t full_lines();
      profile_t value = default_profile();
      value.write = 0;
      value.completion = 0;
      value.split = 0;
      value.delay = 0;
      value.rate = 100;
      value.outstanding = 200;
      value.unordered = 20;
      return value;
    endfunction

    // Full-line traffic that must fill every lane clock
    task full_rate(profile_t value, int count);
      longint first_beat;
      realtime start;
      longint beats;
      start_traffic(value, count);
      wait_cycles(GAP + 8);
      first_beat = beats_sent;
      start = $realtime;
      while (allocations < allocation_limit) @(negedge fclk);
      beats = beats_sent - first_beat;
      if (beats < 0.97 * ($realtime - start)) fail($sformatf("bench: only %0d beats in %0.1f ns", beats, $realtime - start));
      allocating = 0;
      wait_drained();
    endtask

    // rst_n alone, in mid-traffic and at idle
    task test_fabric_reset();
      profile_t value = default_profile();
      logic [31:0] status;
      int id;
      int stale_tag;
      longint rise;
      int taken;
      int mark;
      int previous;
      longint quiet_from;
      power_up();
      sink.latency = 8;

      // beats for the old tags keep arriving across the reset
      start_traffic(value, 100000);
      wait_cycles(1200);
      allocating = 0;
      wait_offers();
      wait_cycles(2);
      fabric_reset_fall();
      window_mode = MAYBE;
      for (int i = 0; i < 12; i++) sink.owe(cycle + 6 + i);
      wait_cycles(10);

      // first cycle after the release: a register read, an allocation and credits
      stale_tag = free_tag();
      ahb.gap_percent = 0;
      @(negedge fclk);
      #0.1;
      id = ahb.issue(0, ADDRESS_STATUS);
      offer(request_for(stale_tag, 4, 0, 0, 0));
      @(negedge fclk);
      fabric_reset_rise();
      rise = cycle;
      ahb_wait(id);
      ahb.gap_percent = 30;
      status = ahb.results[id].rdata;
      if (ahb.results[id].sampled != rise + 1 || ahb.results[id].finished < rise + 4)
        fail($sformatf("read sampled at chunk_edge %0d and finished at chunk_edge %0d, rst_n rose before chunk_edge %0d",
                       ahb.results[id].sampled, ahb.results[id].finished, rise + 1));
      if (status[5:0] != CREDITS || status[19:16] != 0)
        fail($sformatf("STATUS 0x%08h right after the fabric reset", status));
      wait_cycles(12);
      offers.delete();
      offered[stale_tag] = 0;
      wait_cycles(4);
      window_mode = APPLY;
      wait_quiet();
      traffic_on = 0;
      check_counters("beats after the fabric reset");
      check_status("before enable", CREDITS, 0, 0, -1, -1, status);
      clear_counters();
      enable();

      // the old tags again, with new data
      allocate(stale_tag, 4);
      settle_allocations();
      send_line(stale_tag);
      run_traffic(value, 600);
      wait_drained();
      check_counters("after the fabric reset");

      // At idle, the first access writes ENABLE. Lanes are still seen in reset
      // when it can take effect at the fifth or sixth edge, so it must not stick then.
      traffic_on = 0;
      fabric_reset_fall();
      wait_cycles(8);
      ahb.gap_percent = 0;
      free_ctrl = 1;
      @(negedge fclk);
      #0.1;
      id = ahb.issue(1, ADDRESS_CTRL, 32'h1);
      void'(ahb.issue(0, counter_address(ALLOC_ERR)));
      @(negedge fclk);
      fabric_reset_rise();
      rise = cycle;
      ahb_wait(id);
      ahb.gap_percent = 30;
      if (ahb.results[id].sampled != rise + 1 || ahb.results[id].finished < rise + 4)
        fail($sformatf("CTRL write sampled at edge %0d and finished at edge %0d, rst_n rose before edge %0d",
                       ahb.results[id].sampled, ahb.results[id].finished, rise + 1));
      wait_cycles(4);
      reg_read(ADDRESS_CTRL, status);
      if (status[0] && ahb.results[id].finished <= rise + 6)
        fail("ENABLE written while the lanes were still seen in reset");
      free_ctrl = 0;
      model.enable = status[0];
      if (status[0]) model.armed = 1;
      expect_ready(status[0], cycle);
      $display("CTRL written in the first cycle after the reset, finished at edge %0d, reads %0d",
               ahb.results[id].finished - rise, status[0]);
      if (!status[0]) enable();
      else wait_lanes_up();
      check_status("enabled after the reset", CREDITS, 1, 0, 0, -1, status);
      run_traffic(value, 300);
      wait_drained();

      // a read sampled while the fabric logic is still in reset
      fabric_reset_fall();
      wait_cycles(3);
      id = ahb.issue(0, ADDRESS_STATUS);
      wait_cycles(12);
      fabric_reset_rise();
      rise = cycle;
      ahb_wait(id);
      if (ahb.results[id].sampled > rise || ahb.results[id].finished < rise + 4)
        fail("read sampled in reset did not wait for the reset to end");
      if (ahb.results[id].rdata[5:0] != CREDITS) fail("STATUS read in reset");
      wait_cycles(20);

      // an illegal transfer sampled in reset, answered with ERROR after it
      fabric_reset_fall();
      wait_cycles(3);
      id = ahb.issue(0, ADDRESS_CTRL, 0, 3'd1, ERROR);
      wait_cycles(12);
      fabric_reset_rise();
      rise = cycle;
      ahb_wait(id);
      if (ahb.results[id].sampled > rise || ahb.results[id].finished < rise + 4 || !ahb.results[id].error)
        fail("illegal transfer sampled in reset did not wait for the reset to end");
      wait_cycles(20);
      enable();
      run_traffic(value, 300);

      // Allocations are offered on every cycle into the reset. The queue outlasts
      // alloc_ready, so one is taken at the last edge before the fabric logic
      // enters reset, and the next stays on alloc_data through the reset and after it.
      allocating = 0;
      wait_drained();
      traffic_on = 0;
      quiet_from = response_total;
      for (int i = 0; i < 32; i++) offer(request_for('h40 + i, 6, 0, 0, 0));
      wait_cycles(6);
      fabric_reset_fall();
      wait_cycles(10);
      taken = 32 - offers.size();
      if (taken == 0 || offers.size() == 0) fail("bench: allocations did not run into the fabric reset");
      $display("fabric reset after %0d allocations on consecutive cycles, tag 0x%02h held on alloc_data", taken,
               'h40 + taken);
      fabric_reset_rise();
      wait_lanes_up();

      // late lines for the freed tags, before ENABLE
      for (int i = 0; i <= taken; i++) send_line('h40 + i);
      wait_beats();
      if (response_total != quiet_from)
        fail($sformatf("%0d responses after a fabric reset in mid-allocation, with no tag allocated since",
                       response_total - quiet_from));
      check_counters("late lines after a reset in mid-allocation");

      // the same tags again, completed in reverse order
      foreach (offers[i]) offered[offers[i].request.tag] = 0;
      offers.delete();
      clear_counters();
      enable();
      mark = sent.size();
      for (int i = 0; i <= taken; i++) offer(request_for('h40 + i, 6, 0, 0, 0));
      wait_offers();
      settle_allocations();
      for (int i = taken; i >= 0; i--) send_line('h40 + i);
      wait_drained();
      previous = mark;
      for (int i = 0; i <= taken; i++) begin
        int index = sent_index('h40 + i, mark);
        if (index < 0 || sent[index].status != STATUS_GOOD)
          fail($sformatf("tag 0x%02h not sent good after the reset in mid-allocation", 'h40 + i));
        else if (index < previous)
          fail($sformatf("tag 0x%02h sent ahead of an earlier allocation of stream 6", 'h40 + i));
        else
          previous = index;
      end
      reg_expect(counter_address(ALLOC_ERR), 32'h0, "allocations after the reset in mid-allocation");
      finish_run();
    endtask

    // rx_rst_n alone
    task test_rx_reset();
      profile_t value = default_profile();
      logic [31:0] status;
      entry_t entry;
      int lost_before;
      power_up();
      reserve(8'hF0, 8'hFF);
      sink.latency = 8;

      // tags part received, a quiet gap, then the reset
      run_traffic(value, 700);
      traffic_on = 0;
      wait_beats();
      lost_before = model.counter[LOST];
      rx_reset_fall();
      wait_cycles(30);
      check_status("in receive reset", -1, 1, 4'hF, 0, -1, status);
      reg_expect(ADDRESS_CTRL, 32'h0, "in receive reset");
      wait_drained();
      if (model.counter[LOST] == lost_before) fail("bench: no tag was in flight at the receive reset");
      check_counters("receive reset");
      check_status("receive reset", CREDITS, 1, 4'hF, 0, -1, status);

      // The first beat is queued before the release, so every lane sends it at its fifth edge.
      entry = empty_entry();
      put_data(entry, 8'hF0, 4'hF);
      put_ndr(entry, 0, 8'hF1, 4'h0);
      put_ndr(entry, 1, 8'hF2, 4'h5);
      send(entry);
      wait_cycles(3);
      @(negedge fclk);
      rx_rst_n_request = 1;
      wait_beats();
      check_counters("first beat after the receive reset");
      enable();
      run_traffic(value, 700);

      // lanes at full rate when the reset falls
      allocating = 0;
      wait_offers();
      traffic_on = 0;
      wait_beats();
      repeat_entry = empty_entry();
      put_data(repeat_entry, 8'hF3, 4'b0110);
      repeat_left = 1000;
      wait_cycles(30);
      window_mode = MAYBE;
      wait_cycles(24);
      repeat_left = 0;
      rx_reset_fall();
      window_mode = APPLY;
      wait_cycles(40);
      rx_rst_n_request = 1;
      wait_drained();
      check_counters("receive reset at the full lane rate");
      clear_counters();
      enable();
      reset_with_beats_in_flight();
      run_traffic(value, 500);
      finish_run();
    endtask

    // Every stream holds two reads with chunks 0 and 1 in the buffer, a read
    // waiting for its NDR and a write. rx_rst_n falls in the middle of the burst
    // of chunk 2 beats, and chunks 2 and 3 and both NDRs arrive after the release.
    task reset_with_beats_in_flight();
      int tags [STREAMS][4];
      int mark;
      longint start;
      bit in_flight;
      logic [31:0] data_errors;
      logic [31:0] ndr_errors;
      logic [31:0] value;
      wait_drained();
      for (int i = 0; i < 4; i++)
        for (int s = 0; s < STREAMS; s++) begin
          tags[s][i] = 8'h80 + 4 * s + i;
          allocate(tags[s][i], s, 0, i == 3, i == 2);
        end
      settle_allocations();
      for (int s = 0; s < STREAMS; s++) begin
        send_line(tags[s][0], 4'b0011);
        send_line(tags[s][1], 4'b0011);
        send_line(tags[s][2]);
      end
      wait_beats();
      if (model.waiting_complete() != 0) fail("bench: a tag completed before the receive reset");

      // A beat whose shares reach the pins now is still in the lane FIFOs when the
      // fabric side sees the lanes in reset, and the next ones are at the pins.
      mark = sent.size();
      window_mode = MAYBE;
      start = beats_sent;
      for (int i = 0; i < 2; i++)
        for (int s = 0; s < STREAMS; s++) send_line(tags[s][i], 4'b0100);
      while (beats_sent < start + 8) @(negedge fclk);
      in_flight = records.size() > 0 || lane_queue(0) > 0 || lane_queue(1) > 0 || lane_queue(2) > 0
                  || lane_queue(3) > 0;
      if (!in_flight || beat_queue.size() == 0) fail("bench: no beat in flight at the receive reset");
      $display("receive reset with %0d of %0d chunk beats handed to the lanes, %0d of them not yet at every pin",
               beats_sent - start, 2 * STREAMS, records.size());
      rx_reset_fall();
      window_mode = APPLY;
      wait_cycles(20);
      reg_expect(ADDRESS_CTRL, 32'h0, "receive reset with beats in flight");
      wait_drained();
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < 4; i++) begin
          int index = sent_index(tags[s][i], mark);
          if (index < 0 || sent[index].status != STATUS_LOST)
            fail($sformatf("tag 0x%02h of stream %0d not sent lost after the receive reset", tags[s][i], s));
        end
      check_counters("receive reset with beats in flight");

      // late beats find their tags free
      reg_read(counter_address(DATA_ERR), data_errors);
      reg_read(counter_address(NDR_ERR), ndr_errors);
      $display("%0d beats in flight at the receive reset counted in DATA_ERR", data_errors - model.counter[DATA_ERR]);
      @(negedge fclk);
      rx_rst_n_request = 1;
      wait_lanes_up();
      mark = sent.size();
      for (int s = 0; s < STREAMS; s++) begin
        send_line(tags[s][0], 4'b1100);
        send_line(tags[s][1], 4'b1100);
        send_ndr(tags[s][2]);
        send_ndr(tags[s][3], 4'h1);
      end
      wait_beats();
      reg_read(counter_address(DATA_ERR), value);
      if (value != data_errors + 2 * STREAMS)
        fail($sformatf("DATA_ERR rose by %0d on %0d late data transfers", value - data_errors, 2 * STREAMS));
      reg_read(counter_address(NDR_ERR), value);
      if (value != ndr_errors + 2 * STREAMS)
        fail($sformatf("NDR_ERR rose by %0d on %0d late NDRs", value - ndr_errors, 2 * STREAMS));
      if (sent.size() != mark) fail("a response was sent for a late beat");
      check_counters("late beats after a receive reset");

      // the streams move on, with the same tags
      enable();
      mark = sent.size();
      for (int s = 0; s < STREAMS; s++) begin
        allocate(tags[s][0], s);
        allocate(tags[s][1], s);
      end
      settle_allocations();
      for (int s = 0; s < STREAMS; s++) begin
        send_line(tags[s][1]);
        send_line(tags[s][0]);
      end
      wait_drained();
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < 2; i++) begin
          int index = sent_index(tags[s][i], mark);
          if (index < 0 || sent[index].status != STATUS_GOOD)
            fail($sformatf("tag 0x%02h of stream %0d not sent good after the receive reset", tags[s][i], s));
        end
      clear_counters();
    endtask

    // a lane clock stopped during its reset
    task test_clock_stop();
      profile_t value = default_profile();
      logic [31:0] status;
      int tags [14];
      power_up();
      sink.latency = 4;
      run_traffic(value, 300);
      wait_drained();

      for (int round = 0; round < 2; round++) begin
        int lane = 1 + round;
        // Fourteen beats numbered from 3 leave the numbers 9 to 15 and 0 in the
        // eight FIFO slots. The new traffic starts again at 9, so a stale share
        // that is popped meets a new beat of its own number or an earlier one.
        stale_beats(tags, 4'd3);
        if (round == 0) begin
          lane_run(lane, 0);
          wait_cycles(4);
          rx_reset_fall();
        end else begin
          rx_reset_fall();
          wait_cycles(3);
          lane_run(lane, 0);
        end
        wait_cycles(20);
        rx_rst_n_request = 1;
        wait_cycles(60);
        check_status("lane clock stopped", CREDITS, 1, 1 << lane, 0, -1, status);
        reg_write(ADDRESS_CTRL, 32'h1);
        reg_expect(ADDRESS_CTRL, 32'h0, "enable while a lane is held in reset");
        wait_cycles(200);
        check_status("lane clock still stopped", CREDITS, 1, 1 << lane, 0, -1, status);
        lane_run(lane, 1);
        enable();
        stale_beats(tags, 4'd9);
        check_counters("after the lane clock restarted");
        check_status("after the lane clock restarted", CREDITS, 1, 0, 1, -1, status);
      end
      run_traffic(value, 300);
      wait_drained();
      capture_mode();
      finish_run();
    endtask

    // With test_mode high and scan_en low every lane runs on fclk. The forwarded
    // clocks are stopped, so only fclk can move the lanes.
    task capture_mode();
      logic [31:0] status;
      int tags [12];
      for (int k = 0; k < 4; k++) lane_run(k, 0);
      wait_cycles(4);
      fabric_reset_fall();
      rx_reset_fall();
      test_mode_request = 1;
      wait_cycles(10);
      rst_n_request = 1;
      rx_rst_n_request = 1;
      wait_cycles(12);
      check_status("capture mode before enable", CREDITS, 0, 0, 0, -1, status);
      enable();
      for (int i = 0; i < 12; i++) begin
        tags[i] = free_tag();
        allocate(tags[i], i % STREAMS, i % 4 == 3);
      end
      settle_allocations();
      for (int i = 0; i < 12; i++) begin
        if (i % 3 == 1) begin
          send_line(tags[i], 4'b0101);
          send_line(tags[i], 4'b1010);
        end else begin
          send_line(tags[i]);
        end
      end
      wait_drained();
      check_counters("capture mode");
      check_status("capture mode", CREDITS, 1, 0, 1, -1, status);
    endtask

    task stale_beats(ref int tags [14], input logic [3:0] first);
      for (int i = 0; i < 14; i++) begin
        tags[i] = free_tag();
        allocate(tags[i], i % STREAMS);
      end
      settle_allocations();
      wait_beats(0);
      sequence_number = first;
      for (int i = 0; i < 14; i++) send_line(tags[i]);
      wait_drained();
    endtask

    // credits at zero, one at a time, in the cycle of a send, and across a fabric reset
    task test_credits();
      logic [31:0] status;
      profile_t value = full_lines();
      power_up();
      sink.latency = 8;

      sink.hold = 1;
      complete_reads(24, 0);
      wait_cycles(100);
      if (sent.size() != CREDITS) fail($sformatf("%0d responses on %0d credits", sent.size(), CREDITS));
      check_status("credits at zero", 0, 1, 0, 1, -1, status);
      sink.allowance = 1;
      wait_cycles(60);
      if (sent.size() != CREDITS + 1) fail($sformatf("%0d responses after one credit", sent.size() - CREDITS));
      check_status("one credit returned", 0, 1, 0, 1, -1, status);
      sink.hold = 0;
      wait_drained();
      check_status("credits returned", CREDITS, 1, 0, 1, -1, status);

      // credits back in the cycle of a send
      sink.latency = 0;
      sink.spread = 2;
      run_traffic(value, 400);
      wait_drained();
      check_status("credits with no latency", CREDITS, 1, 0, 1, -1, status);

      // the stated latency keeps one stream going every cycle
      sink.latency = 8;
      sink.spread = 0;
      back_to_back(6, 48);

      // credits owed from before a fabric reset
      sink.latency = 60;
      complete_reads(12, 0);
      while (model.outstanding() > 0) @(negedge fclk);
      if (sink.owed() == 0) fail("bench: no credit owed at the fabric reset");
      fabric_reset_fall();
      for (int i = 0; i < 6; i++) sink.owe(cycle + 20 + 3 * i);
      wait_cycles(10);
      fabric_reset_rise();
      while (sink.owed() > 0) @(negedge fclk);
      wait_cycles(4);
      check_status("late credits before enable", CREDITS, 0, 0, -1, -1, status);
      enable();
      check_status("late credits after enable", CREDITS, 1, 0, -1, -1, status);
      sink.latency = 8;
      sink.hold = 1;
      begin
        longint previous = sent.size();
        complete_reads(20, 0);
        wait_cycles(100);
        if (sent.size() - previous != CREDITS)
          fail($sformatf("%0d responses on the credits of a fabric reset", sent.size() - previous));
      end
      finish_run();
    endtask

    // COUNT reads in mixed streams, each completed by one beat
    task complete_reads(int count, bit wait_all);
      int tags [$];
      for (int i = 0; i < count; i++) begin
        int tag = free_tag();
        allocate(tag, i % STREAMS, i % 3 == 2);
        tags.push_back(tag);
      end
      settle_allocations();
      foreach (tags[i]) send_line(tags[i]);
      wait_beats();
      if (wait_all) wait_drained();
    endtask

    // A stream whose head completes last goes out on consecutive cycles.
    task back_to_back(int stream, int count);
      int tags [$];
      int mark;
      for (int i = 0; i < count; i++) begin
        int tag = free_tag();
        allocate(tag, stream);
        tags.push_back(tag);
      end
      settle_allocations();
      for (int i = 1; i < count; i++) send_line(tags[i]);
      wait_beats();
      mark = sent.size();
      send_line(tags[0]);
      wait_responses(mark + count);
      for (int i = 1; i < count; i++) begin
        if (sent[mark + i].at != sent[mark + i - 1].at + 1) begin
          fail($sformatf("stream %0d: response %0d of %0d came %0d cycles after the one before", stream, i + 1, count,
                         sent[mark + i].at - sent[mark + i - 1].at));
          break;
        end
      end
    endtask

    // head-of-stream latency without contention
    task test_latency();
      real delays [4][4] = '{'{0.10, 0.35, 0.60, 0.85}, '{0.95, 0.05, 0.50, 0.30}, '{0.50, 0.50, 0.50, 0.50},
                             '{0.02, 0.98, 0.40, 0.70}};
      power_up();
      sink.latency = 2;
      for (int c = 0; c < 4; c++) begin
        wait_drained();
        set_lane_delays(delays[c][0], delays[c][1], delays[c][2], delays[c][3]);
        wait_cycles(8);
        for (int i = 0; i < 16; i++) begin
          int tag = free_tag();
          int mark = sent.size();
          allocate(tag, i % STREAMS);
          settle_allocations();
          wait_cycles(random.below(12));
          if (i % 2) begin
            send_line(tag, 4'b0111);
            wait_beats(4);
            send_line(tag, 4'b1000);
          end else if (i % 4 == 2) begin
            send_line(tag, 4'b1011);
            wait_beats(4);
            send_line(tag, 4'b0100);
          end else begin
            send_line(tag);
          end
          record_latency = 1;
          wait_responses(mark + 1, 200);
          record_latency = 0;
        end
      end
      finish_run();
      $display("FIGURE head_latency_cycles %0d", worst_latency);
      if (worst_latency > 16) fail($sformatf("head-of-stream latency %0d cycles, above 16", worst_latency));
      if (worst_latency < 0) fail("no latency measured");
    endtask

    // full rate for activity, then a backlog of 256 lines drained at one per cycle
    task test_workload();
      profile_t value = full_lines();
      int sources [TAGS];
      int first_batch [$];
      int mark;
      int drain_first;
      int drain_last;
      int last_other;
      int share = 135 / (STREAMS - 1);
      int ordered_end = 64 + share * (STREAMS - 1);
      power_up();
      sink.latency = 8;
      full_rate(value, 2000);

      // stream 3 holds 64, the other streams share 135 evenly, and the rest are unordered
      sink.hold = 1;
      for (int t = 0; t < TAGS; t++) begin
        sources[t] = (t < 64) ? 3 : (t < ordered_end) ? (t - 64) / share + ((t - 64) / share >= 3) : STREAMS;
        allocate(t, (sources[t] == STREAMS) ? random.below(32) : sources[t], sources[t] == STREAMS);
      end
      settle_allocations();
      mark = sent.size();
      for (int t = 64; t < TAGS; t++) send_line(t);
      for (int t = 0; t < 64; t++) send_line(t);
      wait_beats();
      wait_responses(mark + CREDITS);
      for (int i = mark; i < mark + CREDITS; i++) begin
        int t = sent[i].tag;
        allocate(t, (sources[t] == STREAMS) ? random.below(32) : sources[t], sources[t] == STREAMS);
        first_batch.push_back(t);
      end
      settle_allocations();
      foreach (first_batch[i]) send_line(first_batch[i]);
      wait_beats();
      if (model.waiting_complete() != TAGS) fail($sformatf("bench: %0d lines wait, not 256", model.waiting_complete()));

      // release with the stated credit latency
      mark = sent.size();
      sink.hold = 0;
      wait_responses(mark + TAGS, 2000);
      drain_first = int'(sent[mark].at);
      drain_last = int'(sent[mark + TAGS - 1].at);
      $display("FIGURE lines_per_kcycle %0d", 1000 * TAGS / (drain_last - drain_first + 1));
      if (drain_last - drain_first + 1 > TAGS)
        fail($sformatf("256 lines took %0d cycles to drain", drain_last - drain_first + 1));
      last_other = mark;
      for (int i = mark; i < mark + TAGS; i++) if (sent[i].source != 3) last_other = i;
      for (int i = last_other + 2; i < mark + TAGS; i++)
        if (sent[i].at != sent[i - 1].at + 1) fail("stream 3 alone did not go out on consecutive cycles");
      $display("stream 3 alone for its last %0d lines", mark + TAGS - 1 - last_other);

      // one stream of 64 as the only source
      wait_drained();
      back_to_back(7, 64);
      finish_run();
    endtask

    // requests meeting on one tag, stream, macro word or port
    task test_collisions();
      power_up();
      sink.latency = 3;
      starve();
      for (int j = 0; j < 12; j++) collide_append(j);
      for (int j = 0; j < 12; j++) collide_link(j);
      for (int j = 0; j < 12; j++) collide_word(j, j % 2);
      for (int j = 0; j < 12; j++) collide_unordered(j);
      for (int j = 0; j < 8; j++) collide_reuse(j);
      for (int j = 0; j < 12; j++) collide_before_response(j);
      for (int length = 4; length <= 6; length++) sweep_drain_append(length, 0);
      sweep_drain_append(5, 1);
      sweep_fresh_completion(3, 0);
      sweep_fresh_completion(4, 1);
      sweep_drain_flush();
      sweep_drain_rx_reset();
      sweep_competitors();
      sink.hold = 0;
      wait_drained();
      for (int j = 0; j < 10; j++) collide_flush(j);
      sweep_allocation_flush(0);
      sweep_allocation_flush(1);
      finish_run();
    endtask

    // An ordered tag allocated at each of twelve edges around the data phase of a
    // flush, alone in its stream or behind an incomplete head
    task sweep_allocation_flush(bit behind);
      string outcomes = "";
      string outcome;
      string place = behind ? "behind a head" : "alone";
      int phase_end = 0;
      for (int k = 0; k < 12; k++) begin
        allocation_meets_flush(k, behind, outcome, phase_end);
        outcomes = {outcomes, outcome};
      end
      $display("allocation at edges -4 to +7 of a flush's address phase (data phase ends at +%0d), %s: %s",
               phase_end, place, outcomes);
      if (outcomes.substr(0, 0) != "L" || outcomes.substr(11, 11) == "L")
        fail("bench: the allocations did not span the flush");
    endtask

    // The tag must come out lost with a zero line, or good once its own four chunks
    // are in, and its stream must take the next allocation either way. Taken at the
    // edge of the flush's address phase or earlier it is surely lost, and taken more
    // than two cycles after the data phase surely not.
    task allocation_meets_flush(int offset, bit behind, output string outcome, output int phase_end);
      int stream = offset % STREAMS;
      int head = 8'hC0 + offset;
      int probe = 8'h90 + offset;
      int follower = 8'hB0 + offset;
      longint start;
      longint address_edge;
      longint end_edge;
      int index;
      int mark;
      int id;
      if (behind) begin
        allocate(head, stream);
        settle_allocations();
        send_line(head, 4'b0011);
        wait_beats();
      end

      // the allocation is taken at edge start + 2 + offset, the address phase at start + 6
      mark = sent.size();
      taken_at[probe] = 0;
      lost_either[probe] = 1;
      ahb.gap_percent = 0;
      @(negedge fclk);
      #0.1;
      start = cycle;
      offer(request_for(probe, stream, 0, 0, 0), 0, start + 1 + offset);
      while (cycle < start + 4) @(negedge fclk);
      #0.1;
      id = ahb.issue(1, ADDRESS_CMD, 32'h1);
      ahb_wait(id);
      ahb.gap_percent = 30;
      address_edge = ahb.results[id].sampled;
      end_edge = ahb.results[id].finished;
      phase_end = int'(end_edge - address_edge);
      if (address_edge != start + 6) fail("bench: flush not sampled at the planned edge");
      wait_cycles(40);
      if (offers.size() > 0) begin
        offers.delete();
        offered[probe] = 0;
      end

      index = sent_index(probe, mark);
      if (taken_at[probe] <= start) begin
        outcome = "-";
      end else if (index >= 0) begin
        outcome = "L";
        if (sent[index].status != STATUS_LOST)
          fail($sformatf("tag 0x%02h sent with status %0d before its chunks", probe, sent[index].status));
        if (taken_at[probe] > end_edge + 2)
          fail($sformatf("tag 0x%02h allocated %0d cycles after a flush's data phase was sent lost", probe,
                         taken_at[probe] - end_edge));
      end else begin
        outcome = "G";
        model.lost[probe] = 0;
        model.flushed[probe] = 0;
        model.complete_cycle[probe] = -1;
        if (taken_at[probe] <= address_edge)
          fail($sformatf("tag 0x%02h allocated %0d edges before a flush's address phase was not marked lost", probe,
                         address_edge - taken_at[probe]));
      end
      lost_either[probe] = 0;

      // the controller's late beats
      if (taken_at[probe] > start) send_line(probe);
      if (behind) send_line(head, 4'b1100);
      wait_drained();
      if (taken_at[probe] > start && index < 0) begin
        index = sent_index(probe, mark);
        if (index < 0 || sent[index].status != STATUS_GOOD)
          fail($sformatf("tag 0x%02h not sent good after its four chunks", probe));
      end
      check_counters("allocation around a flush");

      enable();
      allocate(follower, stream);
      settle_allocations();
      send_line(follower);
      wait_drained();
      if (sent_index(follower, mark) < 0) fail($sformatf("stream %0d did not move on after a flush", stream));
    endtask

    // Allocation of a tag around the cycle of its response: refused before the
    // two cycles ahead of rsp_valid, free inside them, taken after.
    task collide_before_response(int offset);
      int tag = 8'h78 + offset % 8;
      int mark;
      allocate(tag, offset % STREAMS);
      settle_allocations();
      send_line(tag);
      wait_beats();
      mark = sent.size();
      grant(1);
      offer(request_for(tag, (offset + 5) % STREAMS, 0, 0, 0), 0, cycle + offset - 3, FREE);
      wait_responses(mark + 1);
      wait_offers();
      if (model.tentative[tag]) begin
        logic [31:0] value;
        wait_cycles(4);
        reg_read(counter_address(ALLOC_ERR), value);
        $display("allocation of tag 0x%02h in the cycles before its response: %s", tag,
                 value == model.counter[ALLOC_ERR] ? "taken" : "refused");
        if (value == model.counter[ALLOC_ERR] + 1) model.retract(tag, 0);
        else if (value != model.counter[ALLOC_ERR]) fail($sformatf("ALLOC_ERR is %0d", value));
      end
      if (!model.busy[tag]) return;
      settle_allocations();
      send_line(tag);
      wait_beats();
      grant(1);
      wait_responses(mark + 2);
    endtask

    // A last chunk reaches the pins near a flush.
    task collide_flush(int offset);
      int tag = 8'h70 + offset;
      int id;
      string reason;
      allocate(tag, offset % STREAMS, offset % 3 == 0);
      settle_allocations();
      send_line(tag, 4'b0111);
      wait_beats();
      ahb.gap_percent = 0;
      window_mode = DEFER;
      if (offset < 5) begin
        send_line(tag, 4'b1000);
        wait_cycles(offset);
        id = ahb.issue(1, ADDRESS_CMD, 32'h1);
      end else begin
        id = ahb.issue(1, ADDRESS_CMD, 32'h1);
        wait_cycles(offset - 5);
        send_line(tag, 4'b1000);
      end
      ahb_wait(id);
      ahb.gap_percent = 30;
      wait_drained();
      reason = model.check_window();
      if (reason != "") fail(reason);
      $display("flush meeting a last chunk at offset %0d: %s", offset,
               model.window_outcome[tag] == 1 ? "applied" : model.window_outcome[tag] == 2 ? "dropped" : "late");
      check_counters("beat meeting a flush");
      enable();
    endtask

    // credits at zero, every one of them owed by the mesh
    task starve();
      sink.hold = 1;
      complete_reads(CREDITS, 0);
      wait_responses(CREDITS);
      wait_cycles(20);
    endtask

    task wait_until(longint target);
      while (cycle < target) @(negedge fclk);
    endtask

    // Responses MARK to MARK + LENGTH - 1 went out on consecutive cycles.
    function void check_consecutive(int mark, int length, string what);
      for (int i = mark + 1; i < mark + length; i++)
        if (sent[i].at != sent[i - 1].at + 1) begin
          fail($sformatf("%s: response %0d of %0d came %0d cycles after the one before", what, i - mark + 1, length,
                         sent[i].at - sent[i - 1].at));
          return;
        end
    endfunction

    // Appends swept over a drain of LENGTH complete reads, at full or half credit rate
    task sweep_drain_append(int length, bit half_rate);
      string rate = half_rate ? " at half credit rate" : "";
      string places = "";
      int place;
      int earliest = 100;
      int latest = -100;
      for (int offset = 0; offset <= 12; offset++) begin
        drain_meets_append(length, offset, half_rate, place);
        places = {places, $sformatf(" %0d", place)};
        if (place < earliest) earliest = place;
        if (place > latest) latest = place;
      end
      $display("append to a drain of %0d%s, taken at edges%s from the first response", length, rate, places);
      if (earliest > -3 || latest < length + 1) fail("bench: the appends did not span the drain");
    endtask

    // The stream's reads are all complete when its credits come back, and one
    // more read is appended OFFSET cycles after the release. It meets the tail in
    // the link macro, as link read data and in each slot. Odd offsets put the
    // tail and the tag before it into one link word.
    task drain_meets_append(int length, int offset, bit half_rate, output int place);
      string what = $sformatf("drain of %0d with an append at offset %0d", length, offset);
      int stream = (length + offset) % STREAMS;
      int first = 8'h30 + 8 * (length - 4) + offset % 2;
      int append = first + length;
      int mark;
      longint start;
      place = 0;
      for (int i = 0; i < length; i++) allocate(first + i, stream);
      settle_allocations();
      for (int i = 0; i < length; i++) send_line(first + i);
      wait_beats();
      mark = sent.size();
      start = cycle;
      sink.half_rate = half_rate;
      grant(length + 1);
      offer(request_for(append, stream, 0, 0, 0), 0, start + offset);
      wait_responses(mark + length, 400, what);
      wait_offers();
      settle_allocations();
      send_line(append);
      wait_responses(mark + length + 1, 400, what);
      sink.half_rate = 0;
      if (sent.size() < mark + length + 1) return;
      place = int'(taken_at[append] - sent[mark].at);
      if (!half_rate) check_consecutive(mark, length, what);
    endtask

    // The tag at INDEX completes at offsets swept across the drain of the others.
    task sweep_fresh_completion(int index, bit ndr);
      string what = ndr ? "NDR" : "last chunk";
      string places = "";
      int place;
      int earliest = 100;
      int latest = -100;
      for (int offset = 0; offset <= 16; offset++) begin
        fresh_meets_completion(index, ndr, offset, place);
        places = {places, $sformatf(" %0d", place)};
        if (place < earliest) earliest = place;
        if (place > latest) latest = place;
      end
      $display("%s of the tag at %0d in a drain, at the pins at edges%s from the first response", what, index, places);
      if (earliest > -10 || latest < 2) fail("bench: the completions did not span the drain");
    endtask

    // Every tag of a stream of seven is complete but the one at INDEX, which
    // waits for its last chunk, or for its NDR as a write or a read. That beat is
    // sent OFFSET cycles after the start, and the credits come back at edge 10.
    // The tags ahead of it drain back to back, it follows as soon as the order
    // and the head latency allow, and the rest follow back to back.
    task fresh_meets_completion(int index, bit ndr, int offset, output int place);
      string piece = ndr ? "NDR" : "last chunk";
      string what = $sformatf("drain with the %s of its tag %0d at offset %0d", piece, index, offset);
      int length = 7;
      int stream = (index + offset) % STREAMS;
      int first = 8'h50 + 8 * ndr + offset % 2;
      int missing = first + index;
      bit write = ndr && offset % 2;
      int mark;
      int latency;
      longint start;
      place = 0;
      for (int i = 0; i < length; i++) allocate(first + i, stream, 0, i == index && write, i == index && ndr && !write);
      settle_allocations();
      for (int i = 0; i < length; i++) begin
        if (i != index) send_line(first + i);
        else if (!write) send_line(first + i, ndr ? 4'hF : 4'b0111);
      end
      wait_beats();
      mark = sent.size();
      start = cycle;
      for (longint now = start; now <= start + 16; now++) begin
        wait_until(now);
        if (now == start + offset) begin
          if (ndr) send_ndr(missing, offset % 4);
          else send_line(missing, 4'b1000);
        end
        if (now == start + 10) grant(length);
      end
      wait_responses(mark + length, 400, what);
      if (sent.size() < mark + length || sent[mark + index].tag != missing) return;
      place = int'(model.complete_edge[missing] - sent[mark].at);
      latency = int'(sent[mark + index].at + 1 - model.complete_edge[missing]);
      check_consecutive(mark, index, what);
      check_consecutive(mark + index, length - index, what);
      if (index > 0 && sent[mark + index].at > sent[mark + index - 1].at + 1 && latency > 16)
        fail($sformatf("%s: tag 0x%02h sent %0d cycles after its beat, behind a drained stream", what, missing,
                       latency));
    endtask

    // Twelve tags of one stream, of which the first five and the seventh and
    // tenth are complete. The sixth waits for its last chunk, and the others are
    // two writes without their NDR, a read without its NDR and a read with half
    // its chunks.
    task lossy_stream(int first, int stream);
      for (int i = 0; i < 12; i++) allocate(first + i, stream, 0, i == 7 || i == 11, i == 8);
      settle_allocations();
      for (int i = 0; i < 12; i++) begin
        case (i)
          5: send_line(first + i, 4'b0111);
          7, 11: ;
          10: send_line(first + i, 4'b0011);
          default: send_line(first + i);
        endcase
      end
      wait_beats();
      if (model.waiting_complete() != 7) fail("bench: a stream of twelve without seven complete tags");
    endtask

    // From the first lost tag on, every tag of the stream is complete, so the
    // rest of the stream goes out on consecutive cycles.
    function void check_after_lost(int mark, int length, string what);
      for (int i = mark; i < mark + length; i++)
        if (sent[i].status == STATUS_LOST) begin
          check_consecutive(i, mark + length - i, what);
          return;
        end
      fail($sformatf("%s: no tag sent lost", what));
    endfunction

    // Flushes swept over the drain, each with a last chunk close to it
    task sweep_drain_flush();
      string outcomes = "";
      string places = "";
      int place;
      int outcome;
      int applied = 0;
      int dropped = 0;
      int earliest = 100;
      int latest = -100;
      for (int offset = 0; offset <= 16; offset++) begin
        drain_meets_flush(offset, place, outcome);
        places = {places, $sformatf(" %0d", place)};
        outcomes = {outcomes, (outcome == 1) ? "A" : (outcome == 2) ? "D" : "-"};
        applied += outcome == 1;
        dropped += outcome == 2;
        if (place < earliest) earliest = place;
        if (place > latest) latest = place;
      end
      $display("flush sampled at edges%s from a drain's first response, last chunk near it %s", places, outcomes);
      if (applied == 0 || dropped == 0) fail("bench: no last chunk on either side of a flush");
      if (earliest > -2 || latest < 6) fail("bench: the flushes did not span the drain");
    endtask

    // The stream's credits come back at edge 16 from the start, and CMD.FLUSH is
    // written at edge 12 + OFFSET. The sixth tag's last chunk is sent 9 down to 2
    // cycles ahead of the write, so that it reaches the update stage before the
    // flush, in its cycle or after it.
    task drain_meets_flush(int offset, output int place, output int outcome);
      string what = $sformatf("drain with a flush at offset %0d", offset);
      int stream = offset % STREAMS;
      int first = 8'h90 + offset % 2;
      int lead = 9 - offset % 8;
      int mark;
      int id;
      longint start;
      string reason;
      lossy_stream(first, stream);
      model.window_outcome[first + 5] = 0;
      mark = sent.size();
      ahb.gap_percent = 0;
      start = cycle;
      for (longint now = start; now <= start + 28; now++) begin
        wait_until(now);
        if (now == start + 12 + offset - lead) begin
          window_mode = DEFER;
          send_line(first + 5, 4'b1000);
        end
        if (now == start + 12 + offset) id = ahb.issue(1, ADDRESS_CMD, 32'h1);
        if (now == start + 16) grant(12);
      end
      ahb_wait(id);
      ahb.gap_percent = 30;
      wait_responses(mark + 12, 400, what);
      wait_beats();
      reason = model.check_window();
      if (reason != "") fail(reason);
      outcome = model.window_outcome[first + 5];
      place = 0;
      if (sent.size() >= mark + 12) begin
        place = int'(ahb.results[id].sampled - sent[mark].at);
        check_after_lost(mark, 12, what);
      end
      check_counters(what);
      enable();
    endtask

    task sweep_drain_rx_reset();
      string places = "";
      int place;
      int earliest = 100;
      int latest = -100;
      for (int offset = 0; offset <= 15; offset += 3) begin
        drain_meets_rx_reset(offset, place);
        places = {places, $sformatf(" %0d", place)};
        if (place < earliest) earliest = place;
        if (place > latest) latest = place;
      end
      $display("rx_rst_n fell at edges%s from a drain's first response", places);
      if (earliest > -2 || latest < 6) fail("bench: the receive resets did not span the drain");
    endtask

    // As above with rx_rst_n low from edge 12 + OFFSET for 20 cycles
    task drain_meets_rx_reset(int offset, output int place);
      string what = $sformatf("drain with a receive reset at offset %0d", offset);
      int stream = (offset + 5) % STREAMS;
      int first = 8'h90 + offset % 2;
      int mark;
      longint start;
      longint fall = 0;
      lossy_stream(first, stream);
      mark = sent.size();
      start = cycle;
      for (longint now = start; now <= start + 28; now++) begin
        wait_until(now);
        if (now == start + 12 + offset) begin
          rx_reset_fall();
          fall = cycle;
        end
        if (now == start + 16) grant(12);
      end
      wait_until(fall + 20);
      rx_rst_n_request = 1;
      wait_responses(mark + 12, 400, what);
      place = 0;
      if (sent.size() >= mark + 12) begin
        place = int'(fall - sent[mark].at);
        check_after_lost(mark, 12, what);
      end
      check_counters(what);
      enable();
    endtask

    // Competitor completions swept over the drain of one stream
    task sweep_competitors();
      string places = "";
      int place;
      int earliest = 100;
      int latest = -100;
      for (int offset = 0; offset <= 16; offset++) begin
        drain_meets_competitors(offset, place);
        places = {places, $sformatf(" %0d", place)};
        if (place < earliest) earliest = place;
        if (place > latest) latest = place;
      end
      $display("stream and unordered tags completing at edges%s from the first response of a drain", places);
      if (earliest > -10 || latest < 4) fail("bench: the competitors did not span the drain");
    endtask

    // Stream A holds eight complete reads on even tags. Stream B holds four reads
    // on the odd tags beside them, and two unordered tags follow, a write and a
    // read with needs_completion. One beat completes B's head and both unordered
    // tags at edge OFFSET, and the credits come back at edge 10, so that the
    // arbiter leaves A and returns to it in every phase of A's link reads. A
    // always has a complete head, so nothing idles until A is drained.
    task drain_meets_competitors(int offset, output int place);
      string what = $sformatf("drain with other sources completing at offset %0d", offset);
      int stream_a = offset % STREAMS;
      int stream_b = (offset + 3) % STREAMS;
      int a [8];
      int b [4];
      int write = 8'h69;
      int read = 8'h6B;
      int mark;
      int last_a;
      longint start;
      entry_t entry;
      for (int i = 0; i < 8; i++) begin
        a[i] = 8'h60 + 2 * i;
        allocate(a[i], stream_a);
      end
      for (int i = 0; i < 4; i++) begin
        b[i] = 8'h61 + 2 * i;
        allocate(b[i], stream_b);
      end
      allocate(write, (7 * offset) % 32, 1, 1);
      allocate(read, 31 - offset, 1, 0, 1);
      settle_allocations();
      for (int i = 0; i < 8; i++) send_line(a[i]);
      send_line(b[0], 4'b0111);
      for (int i = 1; i < 4; i++) send_line(b[i]);
      send_line(read);
      wait_beats();
      mark = sent.size();
      start = cycle;
      for (longint now = start; now <= start + 16; now++) begin
        wait_until(now);
        if (now == start + offset) begin
          entry = empty_entry();
          put_data(entry, b[0], 4'b1000);
          put_ndr(entry, 0, write, offset % 4);
          put_ndr(entry, 1, read, 3 - offset % 4);
          send(entry);
        end
        if (now == start + 10) grant(14);
      end
      wait_responses(mark + 14, 400, what);
      place = 0;
      if (sent.size() < mark + 14) return;
      place = int'(model.complete_edge[b[0]] - sent[mark].at);
      last_a = sent_index(a[7], mark);
      check_consecutive(mark, last_a - mark + 1, what);
    endtask

    task grant(int count);
      sink.allowance += count;
    endtask

    task collide_append(int offset);
      int head = 2 * offset;
      int next = 2 * offset + 1;
      int mark;
      allocate(head, offset % STREAMS);
      settle_allocations();
      send_line(head);
      wait_beats();
      mark = sent.size();
      grant(1);
      offer(request_for(next, offset % STREAMS, 0, 0, 0), 0, cycle + offset - 2);
      wait_responses(mark + 1);
      wait_offers();
      settle_allocations();
      send_line(next);
      wait_beats();
      grant(1);
      wait_responses(mark + 2);
    endtask

    // The link word of a tag from 0x80 up still points at its old successor, which
    // now waits in another stream.
    task collide_link(int offset);
      int stale = 8'h80 + 4 * offset;
      int target = stale + 1;
      int first = stale + 2;
      int second = stale + 3;
      int blocker = 8'h40 + offset;
      int append = 8'h60 + offset;
      int mark = sent.size();
      allocate(stale, 5);
      allocate(target, 5);
      settle_allocations();
      send_line(stale);
      send_line(target);
      wait_beats();
      grant(2);
      wait_responses(mark + 2);

      allocate(blocker, 6);
      allocate(target, 6);
      allocate(first, 3);
      allocate(second, 3);
      allocate(stale, 3);
      settle_allocations();
      send_line(target);
      send_line(first);
      send_line(second);
      send_line(stale);
      wait_beats();
      mark = sent.size();
      grant(3);
      offer(request_for(append, 3, 0, 0, 0), 0, cycle + offset - 2);
      wait_responses(mark + 3);
      wait_offers();
      settle_allocations();
      send_line(append);
      send_line(blocker);
      wait_beats();
      grant(3);
      wait_responses(mark + 6);
    endtask

    // Tags 2n and 2n+1 share an ID and a link word.
    task collide_word(int offset, bit odd);
      int pair = 8'hA0 + 2 * offset;
      int leaving = odd ? pair : pair + 1;
      int arriving = odd ? pair + 1 : pair;
      int mark;
      allocate(leaving, offset % 4, offset % 3 == 0);
      settle_allocations();
      send_line(leaving);
      wait_beats();
      mark = sent.size();
      grant(1);
      offer(request_for(arriving, offset % 4, offset % 3 == 1, 0, 0), 0, cycle + offset - 2);
      wait_responses(mark + 1);
      wait_offers();
      settle_allocations();
      send_line(arriving);
      wait_beats();
      grant(1);
      wait_responses(mark + 2);
    endtask

    task collide_unordered(int offset);
      int leaving = 8'hC0 + 2 * offset;
      int arriving = (offset % 2) ? leaving + 1 : 8'hE0 + offset;
      int mark;
      allocate(leaving, 16 + offset, 1);
      settle_allocations();
      send_line(leaving);
      wait_beats();
      mark = sent.size();
      grant(1);
      offer(request_for(arriving, 31 - offset, 1, 0, 0), 0, cycle + offset - 2);
      wait_responses(mark + 1);
      wait_offers();
      settle_allocations();
      send_line(arriving);
      wait_beats();
      grant(1);
      wait_responses(mark + 2);
    endtask

    // A tag is allocated again in the cycle after its response.
    task collide_reuse(int offset);
      int tag = 8'h20 + offset;
      int mark;
      allocate(tag, offset, offset % 2);
      settle_allocations();
      send_line(tag);
      wait_beats();
      mark = sent.size();
      reuse_tag = tag;
      reuse_stream = (offset + 1) % STREAMS;
      grant(1);
      wait_responses(mark + 1);
      wait_offers();
      if (taken_at[tag] != sent[mark].at + 1) fail($sformatf("tag 0x%02h not taken right after its response", tag));
      settle_allocations();
      send_line(tag);
      wait_beats();
      grant(1);
      wait_responses(mark + 2);
    endtask

    // every register, ERROR responses, counter saturation and clearing
    task test_registers();
      entry_t entry;
      logic [31:0] value;
      int id;
      power_up();
      reserve(8'hF0, 8'hFF);
      sink.latency = 4;
      for (int c = 0; c < COUNTERS; c++) reg_expect(counter_address(c), 32'h0, "counter after reset");
      reg_expect(ADDRESS_CMD, 32'h0, "CMD after reset");

      // clear, unused bits, illegal transfers
      clear_counters();
      send_line(8'hF4);
      send_ndr(8'hF5, 4'h7);
      wait_beats();
      check_counters("before illegal transfers");
      reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
      reg_expect(ADDRESS_CTRL, 32'h1, "CTRL unused bits");
      reg_expect(ADDRESS_CMD, 32'h0, "CMD");
      id = ahb.issue(1, ADDRESS_STATUS, 32'hFFFF_FFFF, 2, EITHER);
      ahb_wait(id);
      check_status("after a write to STATUS", CREDITS, 1, 0, 1, -1, value);
      reg_error(1, ADDRESS_CTRL, 3'd0, 32'h0);
      reg_error(1, ADDRESS_CTRL, 3'd1, 32'h0);
      reg_error(1, ADDRESS_CTRL, 3'd3, 32'h0);
      reg_error(0, ADDRESS_CTRL, 3'd1);
      reg_error(1, 12'h001, 3'd2, 32'h0);
      reg_error(1, 12'h006, 3'd2, 32'h1);
      reg_error(1, 12'h015, 3'd2, 32'h0);
      reg_error(0, 12'h01A, 3'd2);
      reg_error(1, 12'h00C, 3'd2, 32'h0);
      reg_error(0, 12'h034, 3'd2);
      reg_error(1, 12'h034, 3'd2, 32'h0);
      reg_error(1, 12'h404, 3'd2, 32'h1);
      reg_error(1, 12'h814, 3'd2, 32'h0);
      reg_error(0, 12'hFFC, 3'd2);
      id = ahb.issue(1, ADDRESS_CMD, 32'h1, 2, OKAY, 0);
      ahb_wait(id);
      id = ahb.issue(1, counter_address(DATA_ERR), 32'h0, 2, OKAY, 0);
      ahb_wait(id);
      wait_cycles(8);
      reg_expect(ADDRESS_CTRL, 32'h1, "after illegal transfers");
      check_counters("after illegal transfers");
      allocate(8'h45, 3);
      settle_allocations();
      send_line(8'h45);
      wait_drained();

      // saturation at 0xFFFF, two events per beat
      reg_write(counter_address(NDR_ERR), 0);
      reg_write(counter_address(DATA_ERR), 0);
      entry = empty_entry();
      put_ndr(entry, 0, 8'hF6, 4'h0);
      put_ndr(entry, 1, 8'hF7, 4'h2);
      put_data(entry, 8'hF8, 4'b1001);
      repeat_entry = entry;
      repeat_left = 32768 + 3;
      while (repeat_left > 0) @(negedge fclk);
      wait_beats();
      check_counters("saturation");
      reg_write(counter_address(NDR_ERR), 0);
      send(entry);
      wait_beats();
      check_counters("after saturation");


      // CTRL written around a receive reset stays 0
      for (int offset = -3; offset <= 6; offset++) ctrl_meets_rx_reset(offset);

      // CTRL written right behind a flush
      ctrl_behind_flush();
      finish_run();
    endtask

    // The CTRL write's data phase ends near the cycle in which rx_rst_n falls.
    task ctrl_meets_rx_reset(int offset);
      int id;
      longint fall;
      wait_drained();
      ahb.gap_percent = 0;
      @(negedge fclk);
      #0.1;
      id = ahb.issue(1, ADDRESS_CTRL, 32'h1);
      fall = cycle + 3 + offset;
      while (cycle < fall) @(negedge fclk);
      rx_rst_n_request = 0;
      lanes_held = 1;
      lost_guard = 1;
      model.mark_lost(cycle + 4);
      model.enable = 0;
      expect_ready(0, cycle + 7);
      ahb_wait(id);
      ahb.gap_percent = 30;
      wait_cycles(8);
      reg_expect(ADDRESS_CTRL, 32'h0, $sformatf("CTRL written %0d cycles from a receive reset", offset));
      wait_cycles(8);
      rx_rst_n_request = 1;
      wait_lanes_up();
      reg_expect(ADDRESS_CTRL, 32'h0, "CTRL after the receive reset");
      enable();
    endtask

    // A CTRL write pipelined behind a flush may meet it or follow it, and
    // ENABLE and alloc_ready must agree either way.
    task ctrl_behind_flush();
      int flush;
      int write;
      logic [31:0] value;
      wait_drained();
      ahb.gap_percent = 0;
      flush = ahb.issue(1, ADDRESS_CMD, 32'h1);
      write = ahb.issue(1, ADDRESS_CTRL, 32'h1);
      ahb_wait(flush);
      ready_free = 1;
      ahb_wait(write);
      ready_free = 1;
      ahb.gap_percent = 30;
      wait_cycles(4);
      reg_read(ADDRESS_CTRL, value);
      if (value[31:1] != 0) fail($sformatf("CTRL reads 0x%08h", value));
      model.enable = value[0];
      expect_ready(value[0], cycle);
      wait_cycles(2);
      $display("CTRL written behind a flush reads %0d", value[0]);
      if (!value[0]) enable();
    endtask

    // unordered tags under congestion, credits at half rate
    task test_unordered();
      profile_t value = default_profile();
      power_up();
      value.unordered = 60;
      value.write = 10;
      value.completion = 20;
      value.split = 30;
      value.delay = 20;
      value.rate = 100;
      value.outstanding = 250;
      sink.latency = 8;
      sink.half_rate = 1;
      start_traffic(value, 2600);
      while (allocations < allocation_limit) begin
        if (model.waiting_complete() > most_waiting) most_waiting = model.waiting_complete();
        @(negedge fclk);
      end
      if (most_waiting < 100) fail($sformatf("bench: at most %0d complete tags waited", most_waiting));
      allocating = 0;
      sink.half_rate = 0;
      wait_drained();
      traffic_on = 0;

      // The figures are those of the random traffic, since the directed case
      // below keeps every source waiting on purpose.
      $display("FIGURE unordered_wait_responses %0d", model.worst_unordered_wait);
      $display("FIGURE source_wait_responses %0d", model.worst_source_wait);
      completion_behind_candidate();
      finish_run();
    endtask

    // Tag 0x58 completes while 0x59 waits for the unordered set's turn. Credits
    // come back one at a time, so every stream head is complete whenever the
    // arbiter chooses, and 0x58 has long been complete when the set is next chosen.
    task completion_behind_candidate();
      int tags [STREAMS][5];
      int unordered [$];
      string order = "";
      int mark;
      int grants;
      int first;
      int second;

      // 0x50 is the last unordered tag sent, so the rotation starts at 0x51
      allocate(8'h50, 17, 1);
      settle_allocations();
      send_line(8'h50);
      wait_drained();

      sink.hold = 1;
      sink.allowance = 0;
      for (int i = 0; i < 5; i++)
        for (int s = 0; s < STREAMS; s++) begin
          tags[s][i] = 8'h10 + 5 * s + i;
          allocate(tags[s][i], s);
        end
      allocate(8'h54, 20, 1);
      allocate(8'h59, 25, 1);
      allocate(8'h58, 24, 1);
      settle_allocations();

      // the first lines of the streams take every credit
      mark = sent.size();
      for (int k = 0; k < CREDITS; k++) send_line(tags[k % STREAMS][k / STREAMS]);
      wait_responses(mark + CREDITS);
      for (int k = CREDITS; k < 5 * STREAMS; k++) send_line(tags[k % STREAMS][k / STREAMS]);
      send_line(8'h54);
      send_line(8'h59);
      wait_beats();
      mark = sent.size();

      grants = 0;
      while (sent_index(8'h54, mark) < 0 && grants <= STREAMS + 1) begin
        grant_and_wait();
        grants++;
      end
      if (sent_index(8'h54, mark) < 0) begin
        fail($sformatf("0x54 not sent on %0d credits", grants));
        return;
      end

      // 0x59 is complete and waiting when 0x58 completes
      send_line(8'h58);
      wait_beats();
      grants = 0;
      while ((sent_index(8'h58, mark) < 0 || sent_index(8'h59, mark) < 0) && grants <= 2 * (STREAMS + 1)) begin
        grant_and_wait();
        grants++;
      end
      for (int s = 0; s < STREAMS; s++)
        if (model.stream_order[s].size() == 0) fail($sformatf("bench: stream %0d ran dry before 0x59 was sent", s));

      for (int i = mark; i < sent.size(); i++)
        if (sent[i].source == STREAMS) begin
          unordered.push_back(sent[i].tag);
          order = {order, $sformatf(" 0x%02h", sent[i].tag)};
        end
      if (unordered.size() != 3 || unordered[0] != 8'h54 || unordered[1] != 8'h58 || unordered[2] != 8'h59)
        fail($sformatf("unordered tags sent as%s, expected 0x54 0x58 0x59", order));
      first = sent_index(8'h54, mark);
      second = sent_index(8'h58, mark);
      if (second >= 0 && second - first > STREAMS + 1)
        fail($sformatf("0x58 sent %0d responses after 0x54", second - first));
      $display("unordered tags sent as%s, 0x58 %0d responses after 0x54", order, second - first);
      sink.hold = 0;
    endtask

    task grant_and_wait();
      int previous = sent.size();
      grant(1);
      wait_responses(previous + 1, 200);
      wait_cycles(4);
    endtask

    function int sent_index(int tag, int from);
      for (int i = from; i < sent.size(); i++) if (sent[i].tag == tag) return i;
      return -1;
    endfunction

    // Allocation of a busy tag whose remaining beats are held back, so that it
    // cannot complete before the allocation is refused
    function void refuse_busy();
      int tag = settled_tag(random.next() & 1, 0);
      if (tag < 0) return;
      foreach (data_work[i]) if (data_work[i].tag == tag && data_work[i].ready < cycle + 8) data_work[i].ready = cycle + 8;
      foreach (ndr_work[i]) if (ndr_work[i].tag == tag && ndr_work[i].ready < cycle + 8) ndr_work[i].ready = cycle + 8;
      offer(request_for(tag, random.below(32), random.next() & 1, 0, 0), 0, 0, REFUSE);
    endfunction

    // random traffic with errors, fixed seed
    task test_random_errors();
      profile_t value = default_profile();
      value.parity = 5;
      value.poison = 5;
      value.outstanding = 120;
      sink.latency = 1;
      sink.spread = 7;
      inject = 8;
      start_traffic(value, 1500);
      while (allocations < allocation_limit) begin
        if (random.chance(2)) sink.hold = !sink.hold;
        if (random.chance(2)) sink.half_rate = !sink.half_rate;
        if (offers.size() == 0 && random.chance(1)) refuse_busy();
        @(negedge fclk);
      end
      sink.half_rate = 0;
      sink.hold = 0;
      inject = 0;
      wait_drained();
      check_counters("random errors");
      $display("injected errors %0d", injected);
    endtask

  endclass

  rru_steps steps = new();

  // start

  initial begin
    int limit_us;
    for (int t = 0; t < TAGS; t++) begin
      plan_line[t] = '0;
      plan_parity[t] = '0;
      work_left[t] = 0;
      reserved[t] = 0;
      offered[t] = 0;
      taken_at[t] = 0;
      lost_either[t] = 0;
    end
    for (int c = 0; c < COUNTERS; c++) maybe[c] = 0;
    profile = default_profile();
    if (!$value$plusargs("test=%s", test_name)) test_name = "ordered";
    limit_us = (test_name == "errors") ? 120 : 60;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        steps.verdict();
      end
    join_none
    case (test_name)
      "ordered":      steps.test_ordered();
      "errors":       steps.test_errors();
      "lanes":        steps.test_lanes();
      "fabric_reset": steps.test_fabric_reset();
      "rx_reset":     steps.test_rx_reset();
      "clock_stop":   steps.test_clock_stop();
      "credits":      steps.test_credits();
      "latency":      steps.test_latency();
      "workload":     steps.test_workload();
      "collisions":   steps.test_collisions();
      "unordered":    steps.test_unordered();
      "registers":    steps.test_registers();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    steps.verdict();
  end

endmodule
