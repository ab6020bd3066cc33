module cardamom_tb;
  import ert_model_pkg::*;
  import cardamom_tb_pkg::*;

  // REGISTER MAP
  localparam int SMP_SLOTS = 6;                // outstanding SMP requests, as the interface note gives
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_OWN_HI = 7'h05;
  localparam logic [6:0] REG_OWN_LO = 7'h06;
  localparam logic [6:0] REG_SUBTRACTIVE = 7'h07;
  localparam logic [6:0] REG_SMP_TIMEOUT = 7'h08;
  localparam logic [6:0] REG_PHY_UP = 7'h09;
  localparam logic [6:0] REG_LOOKUP_COUNT = 7'h0A;
  localparam logic [6:0] REG_REFUSED_COUNT = 7'h0B;
  localparam logic [6:0] REG_MALFORMED_COUNT = 7'h0C;
  localparam logic [6:0] REG_SMP_DROP_COUNT = 7'h0D;
  localparam logic [6:0] REG_WALK_COUNT = 7'h0E;
  localparam logic [6:0] REG_TABLE_SELECT = 7'h10;
  localparam logic [6:0] REG_TABLE_HI = 7'h11;
  localparam logic [6:0] REG_TABLE_LO = 7'h12;

  localparam logic [31:0] CHIP_ID = 32'hCA3D_0E27;

  localparam int STATUS_FILL_DONE = 0;
  localparam int STATUS_WALK_ACTIVE = 1;
  localparam int STATUS_SWEEP_ACTIVE = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_CORE_IN_RESET = 5;
  localparam int STATUS_LINK_IN_RESET = 6;
  localparam int STATUS_WEST_READY = 7;
  localparam int STATUS_HASH_BUSY = 8;

  localparam int IRQ_REFUSED = 0;
  localparam int IRQ_WALK_INCOMPLETE = 1;
  localparam int IRQ_MALFORMED = 2;
  localparam int IRQ_WALK_DONE = 3;
  localparam int IRQ_BIST_DONE = 4;
  localparam int IRQ_SMP_DROP = 5;

  localparam int TABLE_ROUTE = 4;
  localparam int TABLE_EXPANDERS = 12;
  localparam int TABLE_ATTACHED = 13;

  // PINS
  logic        core_clk;
  logic        west_clk;
  logic        rst_n;
  logic        test_mode;
  logic        rst_n_pin;
  logic        test_mode_pin;
  logic        scan_en;
  logic        monitor_enable;
  wire  [15:0] west_data;
  wire         west_valid;
  wire         west_last;
  wire         east_clk;
  wire  [15:0] east_data;
  wire         east_valid;
  wire         east_last;
  wire         spi_sck;
  wire         spi_csn;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;

  cardamom_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n_pin),
    .test_mode  (test_mode_pin),
    .scan_en    (scan_en),
    .west_clk   (west_clk),
    .west_data  (west_data),
    .west_valid (west_valid),
    .west_last  (west_last),
    .east_clk   (east_clk),
    .east_data  (east_data),
    .east_valid (east_valid),
    .east_last  (east_last),
    .spi_sck    (spi_sck),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // The test tasks set rst_n and test_mode, and this process copies them onto the pins. Verilator
  // never re-evaluates logic whose only inputs are written from class tasks, so a netlist gate fed
  // by these two pins alone (the test-mode reset select) would keep its time-zero value.
  initial begin
    forever begin
      rst_n_pin = rst_n;
      test_mode_pin = test_mode;
      @(rst_n or test_mode);
    end
  end

  link_driver west (
    .clk   (west_drive_clk),
    .data  (west_data),
    .valid (west_valid),
    .last  (west_last)
  );

  east_monitor east (
    .clk    (east_clk),
    .data   (east_data),
    .valid  (east_valid),
    .last   (east_last),
    .enable (monitor_enable)
  );

  spi_master spi (
    .sck  (spi_sck),
    .csn  (spi_csn),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // BENCH STATE
  real          period_ns;
  real          west_phase_ns;
  int           seed;
  string        test_name;
  topology      topo;
  table_model   tables;
  logic [63:0]  own_address;
  int           smp_timeout;
  bit           walk_complete_expected;
  bit           walk_count_exact;

  int           slot_count [WAYS][SETS];
  int           slot_owner [WAYS][SETS];
  logic [59:0]  allocated [$];
  logic [63:0]  known_devices [$];
  logic [63:0]  focus [$];

  bit           phy_link [PHYS];
  int           phy_device [PHYS];
  logic [63:0]  phy_address [PHYS];

  bit           table_lock;
  bit           burst_run;
  bit           sweep_seen;
  bit           background_run;
  bit           hammer;
  realtime      last_request_seen;
  bit           stream_run;
  int           stream_mode;
  int           stream_spacing;

  int           expected_drops;
  realtime      last_request [logic [71:0]];
  bit           stale_sent [logic [71:0]];
  int           late_percent;
  realtime      answer_delay [logic [71:0]];   // fixed delay of a key's first answer
  int           late_first [logic [71:0]];     // first answer after this percentage of SMP_TIMEOUT
  bit           slow_answers;
  bit           quick_answers;                 // every answer 1 to 10 core cycles after its request

  // slot use and the quarantine after a reset
  smp_request   slot_last [8];
  int           slot_timeout [8];
  realtime      reset_end;
  int           quarantine_floor;
  bit           reset_checked;
  bit           slot_range_failed;

  // DISCOVER answers held until a request to the anchor has timed out
  bit           anchor_enabled;
  bit           anchor_set;
  logic [71:0]  anchor_key;
  logic [63:0]  anchor_target;
  realtime      anchor_time;

  // drive moved between the wide ports while its old DISCOVER answer is held
  bit           move_armed;
  bit           move_order_reached;
  logic [71:0]  move_from_key;
  logic [71:0]  move_to_key;
  int           move_from_phy;
  int           move_to_phy;
  logic [63:0]  moved_drive;
  bit           move_to_seen_early;

  class scheduled_response;
    realtime     due;
    west_message chunks [$];
  endclass

  scheduled_response outgoing [$];
  scheduled_response move_held;

  // answers kept back across a core reset
  bit                hold_answers;
  scheduled_response held_answers [$];
  logic [71:0]       short_keys [$];

  // Capture mode launches west beats on the falling edge of core_clk, half a cycle ahead of the
  // rising edge that samples them, so that no launch races the capture.
  bit           capture_mode;
  bit           west_clock_stop;
  bit           capture_held;                  // a decision beat was on the bus at the last sample
  logic [15:0]  capture_beat;
  wire          west_drive_clk;

  assign west_drive_clk = capture_mode ? !core_clk : west_clk;

  initial begin
    core_clk = 1'b0;
    west_clk = 1'b0;
    rst_n = 1'b1;

    // The capture run holds test_mode high from time zero, so that no clock mux select moves
    // while its clocks run.
    test_mode = $test$plusargs("test=capture");
    scan_en = 1'b0;
    monitor_enable = 1'b0;
    table_lock = 1'b0;
    burst_run = 1'b0;
    sweep_seen = 1'b0;
    background_run = 1'b0;
    hammer = 1'b0;
    last_request_seen = 0;
    stream_run = 1'b0;
    stream_mode = 0;
    stream_spacing = 0;
    expected_drops = 0;
    late_percent = 150;
    slow_answers = 1'b0;
    quick_answers = 1'b0;
    reset_end = 0;
    quarantine_floor = 32'h10000;
    reset_checked = 1'b0;
    slot_range_failed = 1'b0;
    anchor_enabled = 1'b0;
    anchor_set = 1'b0;
    anchor_key = '0;
    anchor_target = '0;
    anchor_time = 0;
    move_armed = 1'b0;
    move_order_reached = 1'b0;
    move_from_key = '0;
    move_to_key = '0;
    move_from_phy = 0;
    move_to_phy = 0;
    moved_drive = '0;
    move_to_seen_early = 1'b0;
    hold_answers = 1'b0;
    capture_mode = test_mode;
    west_clock_stop = test_mode;
    capture_held = 1'b0;
    capture_beat = '0;
    for (int s = 0; s < 8; s++) begin
      slot_last[s] = null;
      slot_timeout[s] = 0;
    end
    smp_timeout = 32'h10000;
    own_address = '0;
    walk_complete_expected = 1'b1;
    walk_count_exact = 1'b0;
    for (int w = 0; w < WAYS; w++)
      for (int i = 0; i < SETS; i++) begin
        slot_count[w][i] = 0;
        slot_owner[w][i] = 0;
      end
    for (int p = 0; p < PHYS; p++) begin
      phy_link[p] = 1'b0;
      phy_device[p] = DEVICE_NONE;
      phy_address[p] = '0;
    end
  end

  initial begin
    forever begin
      @(posedge west_clk);
      if (stream_run && control != null && west.open_backlog() < 2)
        control.send_open(control.pick_destination(), int'($urandom % PHYS), stream_spacing > 0 ? int'($urandom % (stream_spacing + 1)) : 0);
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      while (board != null && board.requests.size() > 0)
        control.answer(board.requests.pop_front());
      for (int i = 0; i < outgoing.size(); i++)
        if (outgoing[i].due <= $realtime) begin
          foreach (outgoing[i].chunks[c])
            west.push_urgent(outgoing[i].chunks[c]);
          outgoing.delete(i);
          i--;
        end
    end
  end

  // A capture-mode beat may last several cycles, so a decision is taken when the beat on the bus
  // changes or follows an idle sample. Consecutive decisions carry different tags, and a beat sent
  // again after an idle sample counts as a second decision. Sampling a quarter period after the
  // rising edge keeps clear of both core_clk edges.
  initial begin
    forever begin
      @(posedge core_clk);
      if (capture_mode) begin
        #(period_ns / 4.0);
        if (east_valid === 1'b1 && east_last === 1'b1 && east_data[15] === 1'b0) begin
          if (!capture_held || east_data !== capture_beat)
            board.decision(east_data, $realtime);
          capture_held = 1'b1;
          capture_beat = east_data;
        end else begin
          if (east_valid !== 1'b0)
            board.fail($sformatf("east bus in capture mode with valid %b last %b data %h", east_valid, east_last, east_data));
          capture_held = 1'b0;
        end
      end
    end
  end

  // Two expanders behind port 0 (one of them second level), one behind port 1.
  expander_node first;
  expander_node second;
  expander_node third;

  // TEST CONTROL
  // Kept in a class so that Verilator calls these tasks rather than copying them into every caller.
  class bench_control;

    function void note(string step);
      $display("%0t ns: %s", $realtime / 1000.0, step);
    endfunction

    // ADDRESSES
    // Every device address keeps a way slot that no other device maps to, so no insert order can refuse it.
    function bit private_slot_left(int owner, int taken_way, logic [8:0] taken_index);
      logic [59:0] address;
      address = allocated[owner];
      for (int w = 0; w < WAYS; w++) begin
        if (w == taken_way && way_index(address, w) == taken_index)
          continue;
        if (slot_count[w][way_index(address, w)] == 1)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A short form keeps bits 47:0 at zero, as a DISCOVER response cut after byte 25 gives it.
    function logic [63:0] new_address(bit short_form = 1'b0);
      logic [59:0] candidate;
      bit          usable;
      logic [8:0]  index;
      for (int attempt = 0; attempt < 10000; attempt++) begin
        candidate = {28'($urandom), $urandom};
        if (short_form)
          candidate[47:0] = '0;
        usable = 1'b0;
        for (int w = 0; w < WAYS; w++)
          if (slot_count[w][way_index(candidate, w)] == 0)
            usable = 1'b1;
        foreach (allocated[i])
          if (allocated[i] == candidate)
            usable = 1'b0;
        for (int w = 0; w < WAYS && usable; w++) begin
          index = way_index(candidate, w);
          if (slot_count[w][index] == 1 && !private_slot_left(slot_owner[w][index], w, index))
            usable = 1'b0;
        end
        if (usable) begin
          for (int w = 0; w < WAYS; w++) begin
            index = way_index(candidate, w);
            slot_count[w][index]++;
            slot_owner[w][index] = allocated.size();
          end
          allocated.push_back(candidate);
          known_devices.push_back({4'h5, candidate});
          return {4'h5, candidate};
        end
      end
      board.fail("no address with a private hash slot left");
      return '0;
    endfunction

    // REGISTER ACCESS
    task write_register(input logic [6:0] address, input logic [31:0] value);
      spi.write_register(address, value);
      case (address)
        REG_OWN_HI: board.own_address[63:32] = value;
        REG_OWN_LO: board.own_address[31:0] = value;
        REG_SUBTRACTIVE: begin
          board.subtractive_enable = value[8];
          board.subtractive_phy = int'(value[4:0]);
        end
        REG_SMP_TIMEOUT: begin
          smp_timeout = int'(value[19:0]);
          if (smp_timeout < quarantine_floor)
            quarantine_floor = smp_timeout;
        end
        default: ;
      endcase
    endtask

    task read_register(input logic [6:0] address, output logic [31:0] value);
      spi.read_register(address, value);
    endtask

    task expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value,
                                   input string what);
      logic [31:0] read_value;
      spi.read_register(address, read_value);
      if ((read_value & mask) != (value & mask))
        board.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, read_value, value, mask));
    endtask

    task read_table(input int table_number, input int index, output logic [63:0] word);
      logic [31:0] high;
      logic [31:0] low;
      while (table_lock)
        #100ns;
      table_lock = 1'b1;
      write_register(REG_TABLE_SELECT, {12'd0, 4'(table_number), 7'd0, 9'(index)});
      read_register(REG_TABLE_HI, high);
      read_register(REG_TABLE_LO, low);
      word = {high, low};
      table_lock = 1'b0;
    endtask

    // WEST TRAFFIC
    task wait_urgent_sent();
      while (west.urgent.size() > 0)
        @(posedge west_clk);
      repeat (12)
        @(posedge west_clk);
    endtask

    task wait_west_idle();
      while (!west.idle())
        @(posedge west_clk);
    endtask

    function logic [3:0] naa_other();
      logic [3:0] nibble;
      nibble = 4'($urandom);
      return nibble == 4'h5 ? 4'h6 : nibble;
    endfunction

    function logic [63:0] pick_destination();
      int choice;
      logic [63:0] device;
      choice = int'($urandom % 100);
      if (stream_mode == 1 && focus.size() > 0 && choice < 70)
        return focus[$urandom % focus.size()];
      device = known_devices.size() > 0 ? known_devices[$urandom % known_devices.size()] : {4'h5, 28'($urandom), $urandom};
      if (choice < 40)
        return device;
      if (choice < 60)
        return phy_address[$urandom % PHYS];
      if (choice < 65)
        return own_address;
      if (choice < 75)
        return {naa_other(), device[59:0]};
      if (choice < 90)
        return {4'h5, 28'($urandom), $urandom};
      return {$urandom, $urandom};
    endfunction

    function void send_open(logic [63:0] destination, int source, int gap = 0);
      open_record  r;
      west_message m;
      r = board.new_open(destination, source);
      m = open_message(r.id, r.tag, source, destination);
      m.gap = 8'(gap);
      west.push_open(m);
    endfunction


    task quiesce();
      stream_run = 1'b0;
      wait_west_idle();
      #400ns;
    endtask

    task drain();
      quiesce();
      #600ns;
      board.drop_unanswered();
    endtask

    task set_phy(int phy, bit up, int device, logic [63:0] address);
      phy_link[phy] = up;
      phy_device[phy] = device;
      phy_address[phy] = address;
      west.push_urgent(phy_event_message(phy, up, device, address));
    endtask

    task announce_phys();
      note("phy events for every phy");
      for (int p = 0; p < PHYS; p++)
        west.push_urgent(phy_event_message(p, phy_link[p], phy_device[p], phy_address[p]));
      wait_urgent_sent();
    endtask

    task send_broadcast(int phy);
      west.push_urgent(broadcast_message(phy));
    endtask

    // NEIGHBOUR: SMP RESPONSES
    function void response_chunks(smp_request r, expander_node node, int mode, ref west_message chunks[$]);
      logic [7:0]  body [128];
      logic [63:0] bytes;
      int          length;
      int          count;
      bit          failed;
      west_message m;
      for (int i = 0; i < 128; i++)
        body[i] = 8'($urandom);
      failed = (mode == ANSWER_ERROR) || node == null || (r.discover && r.phy >= node.phy_count);
      body[0] = 8'h41;
      body[1] = r.discover ? 8'h10 : 8'h00;
      // A failed DISCOVER answers INDEX DOES NOT EXIST, which the walk must not take for nothing attached.
      body[2] = failed ? (r.discover ? INDEX_DOES_NOT_EXIST : FUNCTION_FAILED) : FUNCTION_ACCEPTED;
      if (!r.discover) begin
        body[9] = node == null ? 8'd0 : 8'(node.phy_count);
        length = mode == ANSWER_SHORT ? 10 : 28;
      end else begin
        body[9] = 8'(r.phy);
        if (!failed) begin
          body[12] = {body[12][7], 3'(node.device_type[r.phy]), body[12][3:0]};
          body[13] = {body[13][7:4], 4'(node.link_rate[r.phy])};
          for (int b = 0; b < 8; b++)
            body[24 + b] = node.attached[r.phy][63 - 8 * b -: 8];
        end
        length = mode == ANSWER_LONG ? 112 : 60;
        // bytes past 64 that would corrupt the record if taken modulo 64
        body[76] = 8'h20;
        body[77] = 8'h00;
        body[88] = 8'h50;
        // ends inside the attached address, after bytes 24 and 25
        if (mode == ANSWER_SHORT)
          length = 26;
        if (!failed && nothing_attached(discover_result(mode)))
          body[2] = discover_result(mode);
      end
      if (failed || (r.discover && mode inside {ANSWER_VACANT_SHORT, ANSWER_ABSENT_SHORT}))
        length = 4;
      chunks.delete();
      for (int c = 0; 8 * c < length; c++) begin
        count = (length - 8 * c) < 8 ? (length - 8 * c) : 8;
        for (int b = 0; b < 8; b++)
          bytes[63 - 8 * b -: 8] = body[8 * c + b];
        m = smp_chunk(r.slot, r.walk, c, 8 * c + count >= length, bytes, count);
        m.spacing = 8'($urandom % 4 == 0);
        chunks.push_back(m);
      end
    endfunction

    // A slot whose request got no final chunk is free again only twice SMP_TIMEOUT after the request
    // was queued, at most 32 cycles before its last beat. The first request after a reset waits for the
    // reset quarantine of twice SMP_TIMEOUT.
    function void check_slot(smp_request r);
      smp_request previous;
      realtime    limit;
      if (r.slot >= SMP_SLOTS && !slot_range_failed) begin
        slot_range_failed = 1'b1;
        board.fail($sformatf("SMP request in slot %0d, beyond the %0d slots of the interface", r.slot, SMP_SLOTS));
      end
      if (!reset_checked) begin
        reset_checked = 1'b1;
        if (r.seen < reset_end + 2 * quarantine_floor * period_ns)
          board.fail($sformatf("first SMP request %0.0f core cycles after the reset ended, SMP_TIMEOUT %0d",
                               (r.seen - reset_end) / period_ns, quarantine_floor));
      end
      previous = slot_last[r.slot];
      if (previous != null && board.final_launch[r.slot][previous.walk] <= previous.seen) begin
        limit = (2 * slot_timeout[r.slot] - 34) * period_ns;
        if (r.seen - previous.seen < limit)
          board.fail($sformatf("slot %0d reused %0.0f core cycles after its unanswered request to %h phy %0d",
                               r.slot, (r.seen - previous.seen) / period_ns, previous.target, previous.phy));
      end
      slot_last[r.slot] = r;
      slot_timeout[r.slot] = smp_timeout;
    endfunction

    function void clear_slots(realtime end_time, int timeout);
      for (int s = 0; s < 8; s++)
        slot_last[s] = null;
      reset_end = end_time;
      quarantine_floor = timeout;
      reset_checked = 1'b0;
    endfunction

    function void answer(smp_request r);
      logic [71:0]       key;
      int                repeat_number;
      int                mode;
      int                withheld_count;
      int                error_count;
      realtime           hold;
      expander_node      node;
      scheduled_response s;
      west_message       stale;
      key = request_key(r.target, r.discover, r.discover ? r.phy : 0);
      node = topo.find(r.target);
      if (!r.discover && r.phy != 0)
        board.fail($sformatf("REPORT GENERAL to %h with phy identifier %0d", r.target, r.phy));
      if (topo.reached.exists(r.target) && topo.reached[r.target] != r.port)
        board.fail($sformatf("SMP request to %h through wide port %0d", r.target, r.port));
      check_slot(r);
      repeat_number = topo.seen.exists(key) ? topo.seen[key] : 0;
      topo.seen[key] = repeat_number + 1;
      withheld_count = topo.withheld.exists(key) ? topo.withheld[key] : 0;
      error_count = topo.errors.exists(key) ? topo.errors[key] : 0;
      if (repeat_number > 0 && repeat_number <= withheld_count &&
          r.seen - last_request[key] < (smp_timeout - 33) * period_ns)
        board.fail($sformatf("retry of %h phy %0d after %0t, before the timer", r.target, r.phy, r.seen - last_request[key]));
      if (topo.failed_sends(key) > 0 && repeat_number > 2)
        board.fail($sformatf("request to %h phy %0d sent %0d times", r.target, r.phy, repeat_number + 1));
      last_request[key] = r.seen;
      last_request_seen = r.seen;
      mode = topo.mode_of(key);
      if (repeat_number >= withheld_count && repeat_number < withheld_count + error_count)
        mode = ANSWER_ERROR;
      if (hammer && r.discover && node != null && r.phy < node.phy_count && node.device_type[r.phy] != DEVICE_NONE) begin
        focus.push_back(node.attached[r.phy]);
        if (focus.size() > 3)
          void'(focus.pop_front());
      end

      // drive move, taken after its old position has been asked
      if (move_armed && key == move_to_key)
        move_to_seen_early = 1'b1;
      s = new();
      response_chunks(r, node, mode, s.chunks);
      if (move_armed && key == move_from_key) begin
        move_armed = 1'b0;
        move_held = s;
        node.disconnect(move_from_phy);
        second.connect(move_to_phy, DEVICE_END, moved_drive);
      end

      // answer time
      s.due = $realtime + 100 + ($urandom % 900);
      if (slow_answers && r.discover)
        s.due = $realtime + 3000 + ($urandom % 2000);
      if (quick_answers)
        s.due = $realtime + (1 + $urandom % 10) * period_ns;
      if (answer_delay.exists(key) && repeat_number == 0)
        s.due = $realtime + answer_delay[key];
      if (anchor_enabled && key == anchor_key && repeat_number == 0) begin
        anchor_set = 1'b1;
        anchor_time = r.seen;
      end
      if (anchor_enabled && anchor_set && r.discover && r.target == anchor_target) begin
        hold = anchor_time + (smp_timeout + 1) * period_ns;
        if (hold > s.due && hold < r.seen + (smp_timeout - 110) * period_ns)
          s.due = hold;
      end
      if (move_held == s)
        s.due = r.seen + 0.6 * smp_timeout * period_ns;
      else if (move_held != null && key == move_to_key) begin
        move_held.due = s.due + 300.0;
        move_held = null;
        move_order_reached = !move_to_seen_early;
      end

      if (repeat_number < withheld_count) begin
        if (!topo.late.exists(key))
          return;
        s.due = r.seen + smp_timeout * period_ns * late_percent / 100.0;
        expected_drops += s.chunks.size();
      end else if (late_first.exists(key) && repeat_number == 0) begin
        s.due = r.seen + smp_timeout * period_ns * late_first[key] / 100.0;
        expected_drops += s.chunks.size();
      end else if (mode == ANSWER_STALE_FIRST && !stale_sent.exists(key)) begin
        stale_sent[key] = 1'b1;
        stale = smp_chunk(r.slot, !r.walk, 0, 1'b1, 64'h4110_0000_0000_0000, 8);
        s.chunks.push_front(stale);
        expected_drops++;
      end
      if (hold_answers)
        held_answers.push_back(s);
      else
        outgoing.push_back(s);
    endfunction


    // RESETS
    task chip_reset(realtime low_time);
      board.reset_begins($realtime, 20);
      board.level_now = LEVEL_OPTIONAL;
      rst_n = 1'b0;
      monitor_enable = 1'b0;
      #10ns;
      board.level_now = LEVEL_FORBIDDEN;
      #(low_time - 20.0);
      board.level_now = LEVEL_OPTIONAL;
      board.reset_registers();
      board.clear_attach(0);
      tables.clear();
      board.tables_cleared();
      board.walk_commit();
      board.answered_since_reset = 0;
      #10ns;
      rst_n = 1'b1;
      monitor_enable = 1'b1;
      clear_slots($realtime, 32'h10000);
      smp_timeout = 32'h10000;
      fork
        begin
          #(33 * period_ns + 1.0);
          board.level_now = LEVEL_MANDATORY;
        end
      join_none
    endtask

    // A short high pulse first, so that every asynchronous reset sees an edge from any start state.
    task power_up(bit short_quarantine = 1'b1);
      rst_n = 1'b1;
      #2ns;
      rst_n = 1'b0;
      #(200.0 + ($urandom % 50));
      chip_reset(200);
      if (short_quarantine)
        write_register(REG_SMP_TIMEOUT, 32'd3000);
      wait_quiet();
    endtask

    task wait_quiet();
      logic [31:0] status;
      int          settled;
      settled = 0;
      for (int poll = 0; poll < 200 && settled < 2; poll++) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_FILL_DONE] && !status[STATUS_WALK_ACTIVE] && !status[STATUS_SWEEP_ACTIVE] && !status[STATUS_HASH_BUSY])
          settled++;
        else
          settled = 0;
      end
      if (settled < 2)
        board.fail($sformatf("chip never idle, STATUS %h", status));
    endtask

    // A register-bit reset, held from one SPI write to the next.
    task bit_reset(bit core, bit link, bit check_status, bit lost_events = 1'b0);
      logic [31:0] status;
      int          edges;
      edges = spi.final_edges;
      fork
        begin
          wait (spi.final_edges != edges);
          reset_model($realtime, core);
        end
      join_none
      spi.write_register(REG_CONTROL, {30'd0, link, core});
      note($sformatf("CONTROL core_reset %0d link_reset %0d set", core, link));
      #(50 * period_ns);
      if (check_status) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_CORE_IN_RESET] != core || status[STATUS_LINK_IN_RESET] != link || status[STATUS_WEST_READY])
          board.fail($sformatf("STATUS %h during a reset of core %0d link %0d", status, core, link));
        expect_register(REG_PHY_UP, 32'hFFFF_FFFF, 0, "PHY_UP in reset");
      end
      if (lost_events)
        lost_phy_events();
      clear_resets(core);
      note("CONTROL resets cleared");
      wait_west_ready();
      note("west_ready");
      if (core)
        board.walk_commit();
    endtask

    // The phy events sent in a reset change direct-attach addresses and what port 1 reaches. All are
    // lost, and the link layer sends every phy event again once west_ready is 1.
    task lost_phy_events();
      bit attach;
      note("phy events during the reset");
      for (int p = 8; p < 12; p++)
        set_phy(p, 1'b1, DEVICE_END, new_address());
      attach = !(phy_link[4] && phy_device[4] == DEVICE_EXPANDER);
      if (second != null)
        for (int p = 4; p < 8; p++)
          set_phy(p, attach, DEVICE_EXPANDER, second.address);
      wait_urgent_sent();
    endtask

    task check_lost_events();
      expect_register(REG_PHY_UP, 32'hFFFF_FFFF, 0, "PHY_UP before the phy events are sent again");
      for (int p = 4; p < 12; p++)
        send_open(phy_address[p], int'($urandom % PHYS));
    endtask

    task check_resent_events();
      logic [63:0] word;
      expect_register(REG_PHY_UP, 32'hFFFF_FFFF, 32'(board.phy_up_mask()), "PHY_UP after the phy events are sent again");
      for (int p = 4; p < 12; p++)
        send_open(phy_address[p], int'($urandom % PHYS));
      for (int p = 4; p < 12; p += 7) begin
        read_table(TABLE_ATTACHED, p, word);
        if (board.attached[p] && word != phy_address[p])
          board.fail($sformatf("attached address of phy %0d reads %h after the phy events, expected %h", p, word, phy_address[p]));
      end
    endtask

    // Checks turn optional just before the frame's 40th rising edge ends the resets
    task clear_resets(bit core);
      fork
        begin
          #(50.0 + 39 * 100.0 - 10.0);
          board.level_now = LEVEL_OPTIONAL;
        end
      join_none
      spi.write_register(REG_CONTROL, 0);
      if (core)
        clear_slots(spi.last_edge, smp_timeout);
    endtask

    task wait_west_ready();
      logic [31:0] status;
      for (int poll = 0; poll < 50; poll++) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_WEST_READY] && !status[STATUS_CORE_IN_RESET] && !status[STATUS_LINK_IN_RESET]) begin
          board.level_now = LEVEL_MANDATORY;
          return;
        end
      end
      board.fail($sformatf("west_ready stays low, STATUS %h", status));
    endtask

    // WALKS
    task walk_baseline(output logic [31:0] count);
      write_register(REG_IRQ_STATUS, 32'h3F);
      read_register(REG_WALK_COUNT, count);
    endtask

    task collect_walk(ref logic [60:0] devices[$], output bit complete);
      bit          has [2];
      logic [63:0] expander [2];
      for (int w = 0; w < 2; w++) begin
        has[w] = 1'b0;
        expander[w] = '0;
        for (int p = 4 * w; p < 4 * w + 4; p++)
          if (!has[w] && board.attached[p] && board.device_type[p] == DEVICE_EXPANDER) begin
            has[w] = 1'b1;
            expander[w] = board.attached_address[p];
          end
      end
      topo.walk(board.own_address, has, expander, tables.route, devices, complete);
    endtask

    task predict_walk();
      logic [60:0] devices [$];
      bit          complete;
      collect_walk(devices, complete);
      tables.apply_walk(devices, complete);
      board.walk_settle(tables.hash);
      walk_complete_expected = complete;
    endtask

    task wait_walk(logic [31:0] count_before, int limit_us);
      logic [31:0] status;
      logic [31:0] count;
      logic [31:0] causes;
      int          settled;
      realtime     start;
      start = $realtime;
      settled = 0;
      while (settled < 2) begin
        read_register(REG_STATUS, status);
        read_register(REG_WALK_COUNT, count);
        read_register(REG_IRQ_STATUS, causes);
        if (status[STATUS_SWEEP_ACTIVE])
          sweep_seen = 1'b1;
        if (status[STATUS_FILL_DONE] && !status[STATUS_WALK_ACTIVE] && !status[STATUS_SWEEP_ACTIVE] &&
            !status[STATUS_HASH_BUSY] &&
            (walk_complete_expected ? count != count_before : causes[IRQ_WALK_INCOMPLETE]))
          settled++;
        else
          settled = 0;
        if (walk_complete_expected && causes[IRQ_WALK_INCOMPLETE] && count == count_before &&
            status[STATUS_FILL_DONE] && !status[STATUS_WALK_ACTIVE] && !status[STATUS_SWEEP_ACTIVE]) begin
          board.fail($sformatf("walk ended incomplete with every request answered, IRQ_STATUS %h WALK_COUNT %0d",
                               causes, count));
          walk_count_exact = 1'b0;
          board.walk_commit();
          return;
        end
        if ($realtime - start > limit_us * 1000.0) begin
          board.fail($sformatf("walk still running after %0d us, STATUS %h WALK_COUNT %0d", limit_us, status, count));
          return;
        end
      end
      if (!walk_complete_expected && count != count_before)
        board.fail("WALK_COUNT moved on a walk that could not complete");
      if (walk_complete_expected && !causes[IRQ_WALK_DONE])
        board.fail("walk_done cause not set");
      if (walk_count_exact && count != count_before + (walk_complete_expected ? 1 : 0))
        board.fail($sformatf("WALK_COUNT went from %0d to %0d for one walk", count_before, count));
      walk_count_exact = 1'b0;
      board.walk_commit();
    endtask

    task check_routes(bit all_phys = 1'b0, int most = 256);
      logic [63:0] word;
      logic [63:0] first_word;
      logic [59:0] fresh_addresses [$];
      logic [59:0] read_addresses [$];
      int          limit;
      int          other;
      bit          matched;
      for (int w = 0; w < 2; w++) begin
        fresh_addresses.delete();
        read_addresses.delete();
        for (int i = 0; i < ROUTE_INDEXES; i++)
          if (tables.route[w].valid[i] && tables.route[w].fresh[i])
            fresh_addresses.push_back(tables.route[w].address[i]);
        limit = tables.route[w].highest() + 2;
        if (limit > most)
          limit = most;
        for (int i = 0; i < limit; i++) begin
          read_table(TABLE_ROUTE + 4 * w, i, word);
          if (i == 0)
            first_word = word;
          if (word[60] != tables.route[w].valid[i]) begin
            board.fail($sformatf("route table of port %0d index %0d reads %h, expected valid %0d", w, i, word, tables.route[w].valid[i]));
            continue;
          end
          if (!word[60])
            continue;
          if (word[63] || word[61] || word[62] != tables.route[w].found[i])
            board.fail($sformatf("route table of port %0d index %0d reads %h, expected found %0d", w, i, word, tables.route[w].found[i]));
          foreach (read_addresses[k])
            if (read_addresses[k] == word[59:0])
              board.fail($sformatf("address %h twice in the route table of port %0d", word[59:0], w));
          read_addresses.push_back(word[59:0]);
          if (!tables.route[w].fresh[i]) begin
            if (word[59:0] != tables.route[w].address[i])
              board.fail($sformatf("route table of port %0d index %0d holds %h, expected %h", w, i, word[59:0], tables.route[w].address[i]));
          end else begin
            matched = 1'b0;
            foreach (fresh_addresses[k])
              if (fresh_addresses[k] == word[59:0])
                matched = 1'b1;
            if (!matched)
              board.fail($sformatf("route table of port %0d index %0d holds %h, not a device of this walk", w, i, word[59:0]));

            // The chip may order this walk's devices differently. The model swaps its two indexes,
            // so that it keeps each address once when only part of the table is read.
            other = tables.route[w].position(word[59:0]);
            if (other >= 0)
              tables.route[w].address[other] = tables.route[w].address[i];
            tables.route[w].address[i] = word[59:0];
          end
        end
        for (int p = 1; p < 4; p++)
          if (all_phys || p == 3) begin
            read_table(TABLE_ROUTE + 4 * w + p, 0, word);
            if (word != first_word)
              board.fail($sformatf("phy %0d route index 0 reads %h, phy %0d reads %h", 4 * w + p, word, 4 * w, first_word));
          end
      end
    endtask

    task probe_devices();
      foreach (known_devices[i]) begin
        while (west.open_backlog() > 2)
          @(posedge west_clk);
        send_open(known_devices[i], int'($urandom % PHYS));
      end
      drain();
    endtask

    task full_walk(int limit_us);
      logic [31:0] count;
      walk_baseline(count);
      predict_walk();
      send_broadcast(8 + $urandom % 16);
      walk_count_exact = 1'b1;
      wait_walk(count, limit_us);
    endtask

    task configure(int timeout);
      own_address = new_address();
      write_register(REG_SMP_TIMEOUT, 32'(timeout));
      write_register(REG_OWN_HI, own_address[63:32]);
      write_register(REG_OWN_LO, own_address[31:0]);
      write_register(REG_SUBTRACTIVE, 32'h100 | 32'($urandom % PHYS));
      write_register(REG_IRQ_ENABLE, 32'h3F);
    endtask

    // TOPOLOGIES
    function expander_node add_expander(int phy_count, int back_links);
      expander_node node;
      node = topo.add(new_address(), phy_count);
      for (int p = 0; p < back_links; p++)
        node.connect(p, DEVICE_EXPANDER, own_address);
      return node;
    endfunction

    function void add_drives(expander_node node, int first, int count);
      for (int p = first; p < first + count; p++)
        node.connect(p, DEVICE_END, new_address());
    endfunction

    function void attach_expander(int port, expander_node node);
      for (int p = 4 * port; p < 4 * port + 4; p++) begin
        phy_link[p] = 1'b1;
        phy_device[p] = DEVICE_EXPANDER;
        phy_address[p] = node.address;
      end
    endfunction

    function void attach_drives();
      for (int p = 8; p < PHYS; p++) begin
        phy_link[p] = ($urandom % 8) != 0;
        phy_device[p] = ($urandom % 10) == 0 ? DEVICE_NONE : DEVICE_END;
        phy_address[p] = new_address();
      end
      phy_link[23] = 1'b1;
      phy_device[23] = DEVICE_END;
    endfunction


    task standard_topology(int drives);
      first = add_expander(20 + drives, 4);
      add_drives(first, 4, drives);
      third = add_expander(3 + drives / 2, 1);
      third.connect(0, DEVICE_EXPANDER, first.address);
      add_drives(third, 1, drives / 2);
      first.connect(4 + drives, DEVICE_EXPANDER, third.address);
      first.connect(5 + drives, DEVICE_END, {4'h3, 28'($urandom), $urandom});
      second = add_expander(8 + drives, 4);
      add_drives(second, 4, drives);
      attach_expander(0, first);
      attach_expander(1, second);
      attach_drives();
    endtask

    // The drives in keep and the first others of the rest move to the lowest phys from first on. The
    // remaining drives leave with their phys, so that the next walks send fewer DISCOVERs.
    function void thin_drives(expander_node node, int first, bit keep [logic [63:0]], int others,
                              ref logic [63:0] removed[$]);
      logic [63:0] kept [$];
      for (int p = first; p < node.phy_count; p++)
        if (keep.exists(node.attached[p]))
          kept.push_back(node.attached[p]);
        else if (others > 0) begin
          kept.push_back(node.attached[p]);
          others--;
        end else
          removed.push_back(node.attached[p]);
      foreach (kept[i])
        node.connect(first + i, DEVICE_END, kept[i]);
      node.phy_count = first + kept.size();
    endfunction

    function int spare_phy(expander_node node);
      for (int p = 4; p < node.phy_count; p++)
        if (node.device_type[p] == DEVICE_NONE && node.link_rate[p] == 0)
          return p;
      board.fail("no spare phy left on an expander");
      return node.phy_count - 1;
    endfunction

    // RUNS
    task background_reads();
      logic [31:0] value;
      logic [31:0] previous;
      logic [63:0] word;
      int          p;
      previous = 0;
      while (background_run) begin
        expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
        read_register(REG_LOOKUP_COUNT, value);
        if (value < previous)
          board.fail($sformatf("LOOKUP_COUNT went back from %0d to %0d", previous, value));
        previous = value;
        p = 8 + int'($urandom % 16);
        read_table(TABLE_ATTACHED, p, word);
        if (board.attached[p] && word != phy_address[p])
          board.fail($sformatf("attached address of phy %0d reads %h, expected %h", p, word, phy_address[p]));
        expect_register(REG_PHY_UP, 32'hFFFF_FFFF, 32'(board.phy_up_mask()), "PHY_UP");
      end
    endtask

    task check_counters();
      expect_register(REG_LOOKUP_COUNT, 32'hFFFF_FFFF, 32'(board.answered_since_reset), "LOOKUP_COUNT");
    endtask

    task locate(logic [63:0] address, output expander_node node, output int phy);
      node = null;
      phy = -1;
      foreach (topo.nodes[i])
        for (int p = 0; p < topo.nodes[i].phy_count; p++)
          if (topo.nodes[i].device_type[p] != DEVICE_NONE && topo.nodes[i].attached[p] == address) begin
            node = topo.nodes[i];
            phy = p;
          end
    endtask

    // SUSTAINED LOOKUPS WITH A WALK AND SPI READS BESIDE THEM
    task run_workload();
      logic [31:0] count;
      power_up();
      configure(6000);
      standard_topology(6);
      stream_run = 1'b1;
      board.measuring = 1'b1;
      walk_baseline(count);
      announce_phys();
      predict_walk();
      background_run = 1'b1;
      fork
        background_reads();
        begin
          wait_walk(count, 600);
          check_routes();
          for (int k = 0; k < 4; k++)
            first.connect(spare_phy(first), DEVICE_END, new_address());
          second.disconnect(4);
          full_walk(600);
          check_routes();
          while (board.measured_offered < 5000)
            #1us;
          background_run = 1'b0;
        end
      join
      drain();
      check_counters();
      $display("FIGURE lookup_link_cycles %0.3f", board.measured_answered == 0 ? 99.0 :
               5.0 * board.measured_offered / board.measured_answered);
      $display("FIGURE latency_core_cycles %0.2f", board.worst_latency);
    endtask

    // DISCOVERY: SECOND LEVEL, MOVES, INDEX SHIFTS, REPLACEMENTS, PHY EVENTS
    task run_discovery();
      logic [31:0]  count;
      logic [63:0]  moved;
      logic [63:0]  lowest;
      expander_node node;
      expander_node fourth;
      int           phy;
      power_up();
      configure(3000);
      standard_topology(3);
      stream_run = 1'b1;
      walk_baseline(count);
      announce_phys();
      predict_walk();
      wait_walk(count, 600);
      check_routes(1'b1);

      // drive moved between the wide ports
      note("drive moved between the wide ports");
      moved = first.attached[5];
      first.disconnect(5);
      second.connect(spare_phy(second), DEVICE_END, moved);
      full_walk(600);
      check_routes();

      // the device at route index 0 leaves, so the indexes behind it would shift
      note("the device at route index 0 leaves, so the indexes behind it would shift");
      lowest = {4'h5, tables.route[0].address[0]};
      locate(lowest, node, phy);
      if (node != null)
        node.disconnect(phy);
      first.connect(spare_phy(first), DEVICE_END, new_address());
      full_walk(600);
      check_routes();
      first.connect(spare_phy(first), DEVICE_END, new_address());
      full_walk(600);
      check_routes();

      // drive replaced at the same position
      note("drive replaced at the same position");
      third.connect(1, DEVICE_END, new_address());
      full_walk(600);
      check_routes();

      // phy events on table-routing phys start the walk
      note("phy events on table-routing phys start the walk");
      fourth = add_expander(8, 4);
      add_drives(fourth, 4, 3);
      walk_baseline(count);
      for (int p = 4; p < 8; p++)
        set_phy(p, 1'b1, DEVICE_EXPANDER, fourth.address);
      wait_urgent_sent();
      predict_walk();
      wait_walk(count, 600);
      check_routes();

      walk_baseline(count);
      for (int p = 4; p < 8; p++)
        set_phy(p, 1'b0, DEVICE_EXPANDER, fourth.address);
      wait_urgent_sent();
      predict_walk();
      wait_walk(count, 600);
      check_routes();

      walk_baseline(count);
      set_phy(6, 1'b1, DEVICE_EXPANDER, second.address);
      wait_urgent_sent();
      predict_walk();
      wait_walk(count, 600);
      check_routes();
      drain();
      probe_devices();
      check_counters();
      expander_list_full();
      route_table_full();
    endtask

    // Two attached expanders and 257 behind them. Those behind report one phy with nothing attached, so
    // that each costs a REPORT GENERAL and one DISCOVER. The three that the walk finds last meet a
    // full expander list, and which three they are depends on the order of the answers.
    task expander_list_full();
      logic [31:0]  count;
      logic [31:0]  refused;
      logic [63:0]  word;
      logic [63:0]  unlisted [$];
      logic [60:0]  devices [$];
      bit           complete;
      bit           recorded;
      int           hash_refused;
      int           last;
      expander_node port_expander [2];
      expander_node node;
      note("259 expanders, three of them beyond the 256 entries of the expander list");
      clear_behaviour();
      topo.list_full_choice.delete();
      port_expander[0] = add_expander(4 + 128, 4);
      port_expander[1] = add_expander(4 + 129, 4);
      for (int w = 0; w < 2; w++)
        for (int p = 4; p < port_expander[w].phy_count; p++) begin
          node = topo.add(new_address(), 1);
          port_expander[w].connect(p, DEVICE_EXPANDER, node.address);
        end
      read_register(REG_REFUSED_COUNT, refused);
      hash_refused = tables.hash.refused;
      walk_baseline(count);
      for (int p = 0; p < 8; p++)
        set_phy(p, 1'b1, DEVICE_EXPANDER, port_expander[p / 4].address);
      wait_urgent_sent();
      collect_walk(devices, complete);
      if (topo.list_refused != 3)
        board.fail($sformatf("model refuses %0d expanders for a full list, expected 3", topo.list_refused));
      walk_complete_expected = 1'b1;
      walk_count_exact = 1'b1;
      wait_walk(count, 2000);

      // expanders never asked for REPORT GENERAL were left out of the list
      foreach (port_expander[w])
        for (int p = 4; p < port_expander[w].phy_count; p++)
          if (!topo.seen.exists(request_key(port_expander[w].attached[p], 1'b0, 0)))
            unlisted.push_back(port_expander[w].attached[p]);
      if (unlisted.size() != 3)
        board.fail($sformatf("%0d of 257 expanders behind the attached ones not walked, expected 3", unlisted.size()));
      foreach (unlisted[i])
        topo.list_full_choice[unlisted[i]] = 1'b1;
      collect_walk(devices, complete);
      topo.list_full_choice.delete();
      tables.apply_walk(devices, complete);
      board.walk_settle(tables.hash);
      board.walk_commit();

      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, refused + 32'(tables.hash.refused - hash_refused) + 32'd3,
                      "REFUSED_COUNT after three expanders found the list full");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h09, "IRQ_STATUS after three expanders found the list full");
      read_table(TABLE_EXPANDERS, EXPANDER_LIST_SIZE - 1, word);
      if (word == 0)
        board.fail("expander list index 255 reads 0 with 256 expanders walked");
      foreach (unlisted[i])
        check_hash_port(unlisted[i], -1, "expander that found the list full");

      // route entries end at the model's last index, and the OPENs check the rest
      for (int w = 0; w < 2; w++) begin
        last = tables.route[w].highest();
        read_table(TABLE_ROUTE + 4 * w, last, word);
        recorded = 1'b0;
        foreach (devices[i])
          if (devices[i] == {1'(w), word[59:0]})
            recorded = 1'b1;
        if (!word[60] || !word[62] || !recorded)
          board.fail($sformatf("route table of port %0d index %0d reads %h, expected an expander recorded in this walk", w, last, word));
        read_table(TABLE_ROUTE + 4 * w, last + 1, word);
        if (word[60])
          board.fail($sformatf("route table of port %0d index %0d reads %h beyond the last recorded expander", w, last + 1, word));
      end
      probe_devices();
    endtask

    // Wide port 0 reaches 262 devices through two expanders, six more than its route table holds. The
    // second expander sits on phy 4 of the first, which has 200 drives, so it is recorded before the
    // table can fill and the six refused are always drives. Which six follows the order of the answers.
    task route_table_full();
      logic [31:0]  count;
      logic [31:0]  refused;
      logic [63:0]  word;
      logic [63:0]  last_word;
      logic [63:0]  behind [$];
      logic [59:0]  read_addresses [$];
      logic [60:0]  devices [$];
      bit           complete;
      bit           recorded;
      int           hash_refused;
      int           code;
      int           at_port;
      int           indexes [6];
      logic [63:0]  refused_six [$];
      logic [63:0]  removed [$];
      bit           six [logic [63:0]];
      expander_node hub;
      expander_node leaf;
      note("262 devices behind wide port 0, six beyond the 256 route indexes of its table");
      clear_behaviour();
      topo.list_full_choice.delete();
      topo.route_full_choice.delete();

      // empty route table at port 0, and the second expander back on port 1
      walk_baseline(count);
      for (int p = 0; p < 4; p++)
        set_phy(p, 1'b0, DEVICE_NONE, '0);
      for (int p = 4; p < 8; p++)
        set_phy(p, 1'b1, DEVICE_EXPANDER, second.address);
      wait_urgent_sent();
      predict_walk();
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      if (tables.route[0].highest() >= 0)
        board.fail("model keeps route entries at port 0 with nothing attached");

      // topology behind port 0
      hub = add_expander(4 + 1 + 200, 4);
      leaf = add_expander(1 + 61, 0);
      leaf.connect(0, DEVICE_EXPANDER, hub.address);
      add_drives(leaf, 1, 61);
      hub.connect(4, DEVICE_EXPANDER, leaf.address);
      add_drives(hub, 5, 200);
      behind.push_back(leaf.address);
      for (int p = 5; p < hub.phy_count; p++)
        behind.push_back(hub.attached[p]);
      for (int p = 1; p < leaf.phy_count; p++)
        behind.push_back(leaf.attached[p]);

      // walk
      read_register(REG_REFUSED_COUNT, refused);
      hash_refused = tables.hash.refused;
      walk_baseline(count);
      for (int p = 0; p < 4; p++)
        set_phy(p, 1'b1, DEVICE_EXPANDER, hub.address);
      wait_urgent_sent();
      collect_walk(devices, complete);
      at_port = 0;
      foreach (devices[i])
        if (!devices[i][60])
          at_port++;
      if (topo.route_refused != 6 || at_port != 256)
        board.fail($sformatf("model refuses %0d devices for a full route table and records %0d at port 0, expected 6 and 256",
                             topo.route_refused, at_port));
      walk_complete_expected = 1'b1;
      walk_count_exact = 1'b1;
      wait_walk(count, 2500);
      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, refused + 32'(tables.hash.refused - hash_refused) + 32'd6,
                      "REFUSED_COUNT after six devices found the route table full");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h09, "IRQ_STATUS after six devices found the route table full");
      check_irq_pin("route table full");

      // The OPENs first accept a table hit at port 0 or none for every device, to find the six.
      foreach (behind[i]) begin
        board.table_new[behind[i][59:0]] = 0;
        board.uncertain[behind[i][59:0]] = 1'b1;
      end
      board.walk_commit();
      foreach (behind[i]) begin
        while (west.open_backlog() > 2)
          @(posedge west_clk);
        send_open(behind[i], int'($urandom % PHYS));
      end
      drain();
      foreach (behind[i]) begin
        board.uncertain.delete(behind[i][59:0]);
        code = board.last_code.exists(behind[i]) ? board.last_code[behind[i]] : -1;
        if (code != RESULT_TABLE * 32)
          topo.route_full_choice[behind[i]] = 1'b1;
      end
      if (topo.route_full_choice.size() != 6)
        board.fail($sformatf("%0d of 262 devices behind port 0 get no table hit, expected 6", topo.route_full_choice.size()));
      if (topo.route_full_choice.exists(leaf.address))
        board.fail("the expander behind port 0 found the route table full");

      // model with the chip's six
      collect_walk(devices, complete);
      foreach (topo.route_full_choice[device])
        refused_six.push_back(device);
      topo.route_full_choice.delete();
      if (topo.route_refused != 6)
        board.fail($sformatf("model refuses %0d devices with the chip's choice, expected 6", topo.route_refused));
      tables.apply_walk(devices, complete);
      board.walk_settle(tables.hash);
      board.walk_commit();

      // Every index is taken by a device of this walk. Only both ends are read, since a whole table
      // takes about 3.6 ms of SPI frames.
      indexes = '{0, 1, 2, 253, 254, 255};
      foreach (indexes[k]) begin
        read_table(TABLE_ROUTE, indexes[k], word);
        if (k == 5)
          last_word = word;
        recorded = 1'b0;
        foreach (devices[i])
          if (devices[i] == {1'b0, word[59:0]})
            recorded = 1'b1;
        foreach (read_addresses[j])
          if (read_addresses[j] == word[59:0])
            recorded = 1'b0;
        read_addresses.push_back(word[59:0]);
        if (!word[60] || !word[62] || word[61] || word[63] || !recorded ||
            !tables.route[0].valid[indexes[k]] || tables.route[0].position(word[59:0]) < 0)
          board.fail($sformatf("route table of port 0 index %0d reads %h, expected a device recorded in this walk",
                               indexes[k], word));
      end
      for (int p = 1; p < 4; p++) begin
        read_table(TABLE_ROUTE + p, 255, word);
        if (word != last_word)
          board.fail($sformatf("phy %0d route index 255 reads %h, phy 0 reads %h", p, word, last_word));
      end
      probe_devices();

      // Most drives leave. The next walk still finds every index taken by a stale entry and refuses
      // the six again, and its sweep frees the indexes for the walk after it.
      note("most drives behind port 0 leave, and the six refused devices are recorded by the walk after the sweep");
      foreach (refused_six[i])
        six[refused_six[i]] = 1'b1;
      thin_drives(hub, 5, six, 8, removed);
      thin_drives(leaf, 1, six, 8, removed);
      read_register(REG_REFUSED_COUNT, refused);
      hash_refused = tables.hash.refused;
      full_walk(600);
      if (topo.route_refused != 6)
        board.fail($sformatf("model refuses %0d devices while stale entries hold the route table, expected 6",
                             topo.route_refused));
      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, refused + 32'(tables.hash.refused - hash_refused) + 32'd6,
                      "REFUSED_COUNT after the walk whose sweep frees the indexes");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h09, "IRQ_STATUS after the walk whose sweep frees the indexes");
      probe_refused(refused_six, removed, 1'b0);

      read_register(REG_REFUSED_COUNT, refused);
      hash_refused = tables.hash.refused;
      full_walk(600);
      if (topo.route_refused != 0)
        board.fail($sformatf("model refuses %0d devices after the sweep, expected none", topo.route_refused));
      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, refused + 32'(tables.hash.refused - hash_refused),
                      "REFUSED_COUNT after the walk that records the six");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h08, "IRQ_STATUS after the walk that records the six");
      probe_refused(refused_six, removed, 1'b1);
    endtask

    task probe_refused(logic [63:0] refused_six[$], logic [63:0] removed[$], bit recorded);
      logic [63:0] targets [$];
      int          code;
      targets = {refused_six, removed};
      foreach (targets[i]) begin
        board.last_code.delete(targets[i]);
        while (west.open_backlog() > 2)
          @(posedge west_clk);
        send_open(targets[i], int'($urandom % PHYS));
      end
      drain();
      foreach (targets[i]) begin
        code = board.last_code.exists(targets[i]) ? board.last_code[targets[i]] : -1;
        if (i < refused_six.size() && recorded && code != RESULT_TABLE * 32)
          board.fail($sformatf("refused device %h gets result %0d port %0d after the sweep freed indexes, expected a table hit at port 0",
                               targets[i], code / 32, code % 32));
        if ((i >= refused_six.size() || !recorded) && code / 32 == RESULT_TABLE)
          board.fail($sformatf("%s device %h gets a table hit at port %0d", i < refused_six.size() ? "refused" : "removed",
                               targets[i], code % 32));
      end
    endtask

    // BROADCAST RESTARTS AND A CORE RESET BETWEEN WALKS
    task run_broadcast();
      logic [31:0] count;
      power_up();
      configure(3000);
      standard_topology(4);
      stream_run = 1'b1;
      walk_baseline(count);
      announce_phys();
      predict_walk();
      wait_walk(count, 600);
      check_routes();

      first.disconnect(4);
      walk_baseline(count);
      predict_walk();
      send_broadcast(0);
      for (int k = 0; k < 4; k++) begin
        #(1000.0 + ($urandom % 5000));
        send_broadcast(int'($urandom % PHYS));
      end
      wait_walk(count, 600);
      check_routes();

      walk_baseline(count);
      bit_reset(1'b1, 1'b0, 1'b1);
      predict_walk();
      wait_walk(count, 300);
      walk_baseline(count);
      announce_phys();
      predict_walk();
      wait_walk(count, 600);
      check_routes();

      second.disconnect(5);
      third.connect(spare_phy(third), DEVICE_END, new_address());
      full_walk(600);
      check_routes();
      drain();
      probe_devices();
    endtask

    // RESETS ALONE, TOGETHER AND AT EVERY CYCLE OF A TRANSFER
    task reconfigure();
      quiesce();
      write_register(REG_SMP_TIMEOUT, 32'(3000));
      write_register(REG_OWN_HI, own_address[63:32]);
      write_register(REG_OWN_LO, own_address[31:0]);
      write_register(REG_SUBTRACTIVE, 32'h100 | 32'($urandom % PHYS));
    endtask

    task rewalk();
      logic [31:0] count;
      walk_baseline(count);
      announce_phys();
      predict_walk();
      wait_walk(count, 400);
    endtask

    task link_reset_at(int offset_cycles);
      realtime edge_time;
      realtime launch_time;
      edge_time = $realtime + 50.0 + 39 * 100.0;
      launch_time = edge_time + offset_cycles * period_ns - 50.0;
      fork
        begin
          #(launch_time - $realtime);
          send_open(pick_destination(), int'($urandom % PHYS));
        end
      join_none
      bit_reset(1'b0, 1'b1, 1'b0);
      send_open(pick_destination(), int'($urandom % PHYS));
      #(20 * period_ns);
    endtask

    // RESET RELEASED UNDER WEST TRAFFIC
    // The frame that clears the reset starts 1 ns after a west_clk edge, so that beats pushed at one
    // offset from its final SPI edge meet the same phase of west_clk every time.
    task release_with_beats(bit core, west_message beats[$], realtime offset);
      int      edges;
      realtime edge_time;
      edges = spi.final_edges;
      fork
        begin
          wait (spi.final_edges != edges);
          reset_model($realtime, core);
        end
      join_none
      spi.write_register(REG_CONTROL, {30'd0, !core, core});
      #(50 * period_ns);
      @(posedge west_clk);
      #1ns;
      edge_time = $realtime + 50.0 + 39 * 100.0;
      fork
        begin
          #(edge_time + offset - $realtime);
          foreach (beats[i])
            west.push_urgent(beats[i]);
        end
        begin
          #(edge_time - 10.0 - $realtime);
          board.level_now = LEVEL_OPTIONAL;
        end
      join_none
      spi.write_register(REG_CONTROL, 0);
      if (core)
        clear_slots(spi.last_edge, smp_timeout);
      wait_west_ready();
      wait_west_idle();
      if (core)
        board.walk_commit();
    endtask

    // Link cycle, counted from the first of 60 one-beat messages sent back to back from 100 ns before
    // the final SPI edge, of the first message that the chip takes after the reset.
    task first_open_cycle(bit core, output int cycle);
      west_message burst [$];
      west_message m;
      logic [31:0] malformed_start;
      logic [31:0] malformed_end;
      read_register(REG_MALFORMED_COUNT, malformed_start);
      for (int k = 0; k < 60; k++) begin
        m = raw_message({144'd0, 16'h0001}, 1);
        m.kind = KIND_CUT;
        burst.push_back(m);
      end
      release_with_beats(core, burst, -100.0);
      wait_quiet();
      read_register(REG_MALFORMED_COUNT, malformed_end);
      cycle = 60 - int'(malformed_end - malformed_start);
      note($sformatf("%0d of 60 one-beat messages taken across the release", malformed_end - malformed_start));
      if (malformed_end == malformed_start || malformed_end - malformed_start >= 60)
        board.fail($sformatf("west side opened outside a burst of 60 beats across a %s reset release, %0d taken",
                             core ? "core" : "link", malformed_end - malformed_start));
    endtask

    // The reset ends while the OPEN is on the bus, and the west side opens at its bus cycle beat (0 the
    // header, 4 to 6 the idle cycles, 7 the last beat). A whole OPEN follows the last beat at once.
    task cut_open(bit core, int cycle, int beat, logic [15:0] tail);
      west_message messages [$];
      west_message cut;
      west_message whole;
      open_record  next;
      logic [63:0] destination;
      logic [31:0] walks;
      logic [31:0] malformed;
      read_register(REG_WALK_COUNT, walks);
      read_register(REG_MALFORMED_COUNT, malformed);
      destination = {4'h5, 28'($urandom), 16'($urandom), tail};
      cut = open_message(0, board.next_tag + 8'd128, 3, destination);
      cut.kind = KIND_CUT;
      cut.pause = 3;
      next = board.new_open({4'h5, 28'($urandom), $urandom}, 9);
      whole = open_message(next.id, next.tag, 9, next.destination);
      messages.push_back(cut);
      messages.push_back(whole);
      release_with_beats(core, messages, -100.0 + 10.0 * (cycle - beat));
      next.level = LEVEL_MANDATORY;
      wait_quiet();
      drain();
      expect_register(REG_WALK_COUNT, 32'hFFFF_FFFF, walks + 32'(core),
                      $sformatf("WALK_COUNT after an OPEN ending %h cut by a %s reset at its cycle %0d",
                                tail, core ? "core" : "link", beat));
      expect_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF, malformed,
                      $sformatf("MALFORMED_COUNT after an OPEN ending %h cut by a %s reset at its cycle %0d",
                                tail, core ? "core" : "link", beat));
    endtask

    // Trains of four OPENs reach the merge stage around the edge that takes a core reset, at a
    // phase that steps through one OPEN period over the 24 resets. A decision that the reset
    // drops must not reach LOOKUP_COUNT.
    task core_reset_under_opens();
      logic [31:0] count_before;
      logic [31:0] count_after;
      int          answered_before;
      realtime     final_edge;
      note("core reset taken while OPENs reach the merge stage, 24 phases");
      drain();
      read_register(REG_LOOKUP_COUNT, count_before);
      answered_before = board.answered;
      for (int k = 0; k < 24; k++) begin
        @(posedge east_clk);
        #1ns;
        final_edge = $realtime + 50.0 + 39 * 100.0;
        fork
          begin
            #(final_edge - 170.0 + 2.5 * k - $realtime);
            for (int j = 0; j < 4; j++)
              send_open(pick_destination(), int'($urandom % PHYS));
          end
        join_none
        bit_reset(1'b1, 1'b0, 1'b0);
      end
      drain();
      read_register(REG_LOOKUP_COUNT, count_after);
      if (count_after - count_before != 32'(board.answered - answered_before))
        board.fail($sformatf("LOOKUP_COUNT rose by %0d over 24 core resets under OPENs, decisions seen %0d",
                             count_after - count_before, board.answered - answered_before));
    endtask

    // Quick answers let a walk open with DISCOVERs close together on the east bus while OPENs still
    // arrive at the full rate, so decisions wait behind each request. The frame that sets core_reset
    // stops before its last rising edge and lets it go at a step after the walk's second DISCOVER
    // header, so the reset is taken as a request ends. Decisions cleared from the queue then are not
    // sent and must not reach LOOKUP_COUNT.
    task core_reset_behind_requests();
      expander_node left;
      expander_node right;
      expander_node behind;
      logic [31:0]  count_before;
      logic [31:0]  count_after;
      int           answered_before;
      int           edges;
      int           walk_mark;
      realtime      offset;
      note("core resets set during DISCOVERs with decisions queued behind them, 12 points");
      quiesce();
      write_register(REG_SMP_TIMEOUT, 32'd1000);

      // one expander on each wide port, a second level behind port 0
      left = add_expander(24 + $urandom % 17, 4);
      add_drives(left, 4, 10);
      behind = add_expander(10, 1);
      behind.connect(0, DEVICE_EXPANDER, left.address);
      add_drives(behind, 1, 6);
      left.connect(14, DEVICE_EXPANDER, behind.address);
      right = add_expander(24 + $urandom % 17, 4);
      add_drives(right, 4, 10);
      attach_expander(0, left);
      attach_expander(1, right);

      quick_answers = 1'b1;
      stream_spacing = 0;
      read_register(REG_LOOKUP_COUNT, count_before);
      answered_before = board.answered;
      for (int k = 0; k < 12; k++) begin
        offset = (0.6 * k + ($urandom % 100) / 100.0) * period_ns;
        edges = spi.final_edges;
        fork
          begin
            wait (spi.final_edges != edges);
            reset_model($realtime, 1'b1);
          end
        join_none
        fork
          spi.write_register_parked(REG_CONTROL, 32'h1);
        join_none

        // walk with OPENs at the full rate
        walk_mark = east.discovers;
        announce_phys();
        predict_walk();
        if (k == 0)
          send_broadcast(8 + $urandom % 16);
        stream_run = 1'b1;

        // last SPI edge at a step after the second DISCOVER header
        wait (spi.parked);
        wait (east.discovers >= walk_mark + 2);
        #(offset);
        spi.resume = 1'b1;
        wait (spi.final_edges != edges);
        stream_run = 1'b0;

        // Answers to requests from before the reset are never sent. A late one would free its
        // quarantined slot early, which the slot checks do not allow for.
        hold_answers = 1'b1;
        #((30 + $urandom % 171) * period_ns);
        wait_urgent_sent();
        clear_resets(1'b1);
        held_answers.delete();
        hold_answers = 1'b0;
        wait_west_ready();
        board.walk_commit();

        read_register(REG_LOOKUP_COUNT, count_after);
        if (count_after - count_before != 32'(board.answered - answered_before))
          board.fail($sformatf("LOOKUP_COUNT rose by %0d over a core reset set %0.1f core cycles after a DISCOVER header, decisions seen %0d",
                               count_after - count_before, offset / period_ns, board.answered - answered_before));
        count_before = count_after;
        answered_before = board.answered;
      end
      quick_answers = 1'b0;
      write_register(REG_SMP_TIMEOUT, 32'd3000);
    endtask

    task run_resets();
      logic [31:0] value;
      int          edges;
      int          cycle;
      int          open_at [] = '{2, 4, 6};
      logic [79:0] cut_bits;
      power_up();
      configure(3000);
      first = add_expander(8, 4);
      add_drives(first, 4, 2);
      second = add_expander(6, 4);
      add_drives(second, 4, 2);
      attach_expander(0, first);
      attach_drives();
      stream_run = 1'b1;
      rewalk();

      // chip reset alone, with accesses on the first cycle after it
      note("chip reset alone, with accesses on the first cycle after it");
      #(($urandom % 2000) * 1.0);
      chip_reset(200);
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after the chip reset");
      expect_register(REG_OWN_LO, 32'hFFFF_FFFF, 0, "OWN_ADDR_LO after the chip reset");
      reconfigure();
      stream_run = 1'b1;
      rewalk();

      // core reset alone, then link reset alone
      note("core reset alone, then link reset alone");
      bit_reset(1'b1, 1'b0, 1'b1, 1'b1);
      check_lost_events();
      wait_quiet();
      rewalk();
      check_resent_events();
      check_routes();
      bit_reset(1'b0, 1'b1, 1'b1, 1'b1);
      check_lost_events();
      rewalk();
      check_resent_events();
      check_routes();

      // SPI frames cut short and with extra clocks
      note("SPI frames cut short and with extra clocks");
      write_register(REG_OWN_LO, own_address[31:0]);
      spi.raw_frame({40'd0, 1'b0, REG_OWN_LO, ~own_address[31:0]}, 40, 20);
      expect_register(REG_OWN_LO, 32'hFFFF_FFFF, own_address[31:0], "OWN_ADDR_LO after a cut frame");
      spi.frame({32'd0, 1'b1, REG_ID, 8'd0, 32'd0}, 48, 16, 30, cut_bits);
      if (cut_bits[13:0] != CHIP_ID[31:18])
        board.fail($sformatf("read of ID cut after 30 clocks gave data bits %b, expected %b", cut_bits[13:0], CHIP_ID[31:18]));
      if (spi_miso !== 1'b0)
        board.fail($sformatf("spi_miso %b after a read cut by spi_csn", spi_miso));
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a cut read");
      spi.raw_frame({35'd0, 1'b0, REG_IRQ_ENABLE, 32'h0000_0015, 5'b10101}, 45, -1);
      expect_register(REG_IRQ_ENABLE, 32'h3F, 32'h15, "IRQ_ENABLE after a frame with extra clocks");
      write_register(REG_IRQ_ENABLE, 32'h3F);

      // every reset at once
      note("every reset at once");
      edges = spi.final_edges;
      fork
        begin
          wait (spi.final_edges != edges);
          reset_model($realtime, 1'b1);
        end
      join_none
      spi.write_register(REG_CONTROL, 32'h3);
      fork
        spi.raw_frame({40'd0, 1'b0, REG_OWN_LO, 32'h1234_5678}, 40, 20);
        begin
          #2000ns;
          chip_reset(200);
        end
      join
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after all resets");
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after all resets");
      expect_register(REG_OWN_LO, 32'hFFFF_FFFF, 0, "OWN_ADDR_LO after all resets");
      reconfigure();
      stream_run = 1'b1;
      rewalk();

      // chip reset at each core cycle after the last beat of an OPEN
      note("chip reset at each core cycle after the last beat of an OPEN");
      quiesce();
      for (int k = 0; k < 18; k++) begin
        @(posedge west_clk);
        send_open(pick_destination(), int'($urandom % PHYS));
        #(50.0 + k * 0.93 * period_ns);
        chip_reset(200);
        #(20 * period_ns);
        send_open(pick_destination(), int'($urandom % PHYS));
        #(300ns);
      end
      reconfigure();
      rewalk();

      // link reset at offsets around the end of an OPEN
      note("link reset at offsets around the end of an OPEN");
      for (int k = 0; k < 8; k++) begin
        send_open(pick_destination(), int'($urandom % PHYS));
        send_open(pick_destination(), int'($urandom % PHYS));
        link_reset_at(-12 + 4 * k + int'($urandom % 3));
      end
      drain();

      // OPENs with idle cycles inside, cut by a link or a core reset
      for (int core = 0; core < 2; core++) begin
        note($sformatf("OPEN with three idle cycles before its last beat, cut by a %s reset", core ? "core" : "link"));
        first_open_cycle(core, cycle);
        foreach (open_at[i]) begin
          cut_open(core, cycle, open_at[i], 16'h8600);
          cut_open(core, cycle, open_at[i], 16'h0001);
        end
      end
      core_reset_under_opens();
      core_reset_behind_requests();
      rewalk();
      stream_run = 1'b1;
      #20us;
      drain();
      read_register(REG_LOOKUP_COUNT, value);
      if (value != 32'(board.answered_since_reset))
        board.fail($sformatf("LOOKUP_COUNT %0d after the resets, decisions seen %0d", value, board.answered_since_reset));
    endtask

    // REGISTERS, TABLE READS DURING INSERTS, BIST
    task check_rw(logic [6:0] address, logic [31:0] mask);
      logic [31:0] patterns [5];
      patterns[0] = 32'hFFFF_FFFF;
      patterns[1] = 32'h0000_0000;
      patterns[2] = 32'hA5A5_A5A5;
      patterns[3] = 32'h5A5A_5A5A;
      patterns[4] = $urandom;
      foreach (patterns[i]) begin
        write_register(address, patterns[i]);
        expect_register(address, 32'hFFFF_FFFF, patterns[i] & mask, "read back");
      end
    endtask

    task check_irq_pin(string what);
      logic [31:0] causes;
      logic [31:0] enables;
      read_register(REG_IRQ_STATUS, causes);
      read_register(REG_IRQ_ENABLE, enables);
      #(10 * period_ns);
      if (irq !== |(causes[5:0] & enables[5:0]))
        board.fail($sformatf("%s: irq %b with causes %h enables %h", what, irq, causes, enables));
    endtask

    task run_registers();
      logic [31:0]  value;
      logic [31:0]  count;
      logic [63:0]  word;
      logic [63:0]  stable [$];
      bit           held;
      logic [63:0]  word_a;
      logic [63:0]  word_b;
      logic [79:0]  ignored;
      int           cuts [] = '{1, 4, 7, 8, 9, 16, 20, 32, 40, 47};
      power_up(1'b0);

      // reset values
      note("reset values");
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL");
      expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE");
      expect_register(REG_OWN_HI, 32'hFFFF_FFFF, 0, "OWN_ADDR_HI");
      expect_register(REG_OWN_LO, 32'hFFFF_FFFF, 0, "OWN_ADDR_LO");
      expect_register(REG_SUBTRACTIVE, 32'hFFFF_FFFF, 0, "SUBTRACTIVE");
      expect_register(REG_SMP_TIMEOUT, 32'hFFFF_FFFF, 32'h10000, "SMP_TIMEOUT");
      expect_register(REG_PHY_UP, 32'hFFFF_FFFF, 0, "PHY_UP");
      expect_register(REG_LOOKUP_COUNT, 32'hFFFF_FFFF, 0, "LOOKUP_COUNT");
      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 0, "REFUSED_COUNT");
      expect_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF, 0, "MALFORMED_COUNT");
      expect_register(REG_SMP_DROP_COUNT, 32'hFFFF_FFFF, 0, "SMP_DROP_COUNT");
      expect_register(REG_TABLE_SELECT, 32'hFFFF_FFFF, 0, "TABLE_SELECT");
      expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h081, "STATUS when idle");
      check_irq_pin("after reset");
      expect_register(7'h0F, 32'hFFFF_FFFF, 0, "unmapped 0x0F");
      expect_register(7'h13, 32'hFFFF_FFFF, 0, "unmapped 0x13");
      expect_register(7'h55, 32'hFFFF_FFFF, 0, "unmapped 0x55");
      expect_register(7'h7F, 32'hFFFF_FFFF, 0, "unmapped 0x7F");

      // read-write registers
      note("read-write registers");
      check_rw(REG_OWN_HI, 32'hFFFF_FFFF);
      check_rw(REG_OWN_LO, 32'hFFFF_FFFF);
      check_rw(REG_SUBTRACTIVE, 32'h11F);
      check_rw(REG_SMP_TIMEOUT, 32'hFFFFF);
      check_rw(REG_TABLE_SELECT, 32'hF01FF);
      check_rw(REG_IRQ_ENABLE, 32'h3F);
      check_irq_pin("with every cause enabled");
      write_register(REG_TABLE_SELECT, 32'h000C_0055);
      write_register(REG_OWN_HI, 32'h0);
      write_register(REG_SUBTRACTIVE, 32'h0);
      expect_register(REG_TABLE_SELECT, 32'hFFFF_FFFF, 32'h000C_0055, "TABLE_SELECT after writes to other registers");

      // read-only registers ignore writes
      note("read-only registers ignore writes");
      write_register(REG_ID, 32'h0);
      write_register(REG_LOOKUP_COUNT, 32'hFFFF_FFFF);
      write_register(REG_MALFORMED_COUNT, 32'h1234);
      write_register(REG_PHY_UP, 32'hFFFF_FFFF);
      write_register(REG_WALK_COUNT, 32'hFFFF_0000);
      write_register(7'h0F, 32'hFFFF_FFFF);
      expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
      expect_register(REG_LOOKUP_COUNT, 32'hFFFF_FFFF, 0, "LOOKUP_COUNT after a write");
      expect_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF, 0, "MALFORMED_COUNT after a write");
      expect_register(REG_PHY_UP, 32'hFFFF_FFFF, 0, "PHY_UP after a write");
      expect_register(7'h0F, 32'hFFFF_FFFF, 0, "unmapped 0x0F after a write");

      // walk_start reads 0 and counts one walk; bist_start without core_reset is ignored
      note("walk_start reads 0 and counts one walk; bist_start without core_reset is ignored");
      read_register(REG_WALK_COUNT, count);
      write_register(REG_IRQ_STATUS, 32'h3F);
      write_register(REG_CONTROL, 32'h8);
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after walk_start");
      wait_quiet();
      expect_register(REG_WALK_COUNT, 32'hFFFF_FFFF, count + 1, "WALK_COUNT after walk_start");
      write_register(REG_CONTROL, 32'h4);
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after bist_start alone");
      #(20us);
      expect_register(REG_STATUS, 32'h18, 0, "STATUS after bist_start alone");

      // interrupt causes clear on a write of one
      note("interrupt causes clear on a write of one");
      write_register(REG_IRQ_STATUS, 32'h3F);
      expect_register(REG_IRQ_STATUS, 32'h3F, 0, "IRQ_STATUS after clearing");
      check_irq_pin("with no cause");
      west.push_urgent(raw_message({144'd0, 16'h0001}, 1));
      wait_urgent_sent();
      #(1us);
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after a malformed message");
      check_irq_pin("malformed cause");
      write_register(REG_IRQ_ENABLE, 32'h3B);
      check_irq_pin("malformed cause masked");
      write_register(REG_IRQ_STATUS, 32'h4);
      expect_register(REG_IRQ_STATUS, 32'h3F, 0, "IRQ_STATUS after clearing malformed");
      expect_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF, 1, "MALFORMED_COUNT");
      check_irq_pin("cleared");

      // TABLE_DATA_LO keeps the word of the last whole TABLE_DATA_HI read
      note("TABLE_DATA_HI reads of another word cut after 1 to 47 clocks");
      word_a = new_address();
      word_b = new_address();
      set_phy(9, 1'b1, DEVICE_END, word_a);
      set_phy(10, 1'b1, DEVICE_END, word_b);
      wait_urgent_sent();
      #(20 * period_ns);
      foreach (cuts[i]) begin
        write_register(REG_TABLE_SELECT, {12'd0, 4'(TABLE_ATTACHED), 7'd0, 9'd9});
        expect_register(REG_TABLE_HI, 32'hFFFF_FFFF, word_a[63:32], "TABLE_DATA_HI of phy 9's address");
        write_register(REG_TABLE_SELECT, {12'd0, 4'(TABLE_ATTACHED), 7'd0, 9'd10});
        spi.frame({32'd0, 1'b1, REG_TABLE_HI, 8'd0, 32'd0}, 48, 16, cuts[i], ignored);
        expect_register(REG_TABLE_LO, 32'hFFFF_FFFF, word_a[31:0],
                        $sformatf("TABLE_DATA_LO after a read of phy 10's word cut after %0d clocks", cuts[i]));
      end
      read_table(TABLE_ATTACHED, 10, word);
      if (word != word_b)
        board.fail($sformatf("attached address of phy 10 reads %h after the cut frames, expected %h", word, word_b));

      // table reads at full SPI rate while a walk inserts
      note("table reads at full SPI rate while a walk inserts");
      configure(3000);
      first = add_expander(40, 4);
      add_drives(first, 4, 6);
      second = add_expander(8, 4);
      add_drives(second, 4, 2);
      attach_expander(0, first);
      attach_expander(1, second);
      attach_drives();
      stream_run = 1'b1;
      rewalk();
      check_routes(1'b1);
      for (int i = 0; i < 3; i++)
        stable.push_back({4'h5, tables.route[0].address[i]});
      add_drives(first, 10, 24);
      walk_baseline(count);
      predict_walk();
      send_broadcast(1);
      for (int k = 0; k < 6; k++) begin
        read_table(TABLE_ROUTE + (k % 4), k % 3, word);
        if (!word[60] || word[59:0] != tables.route[0].address[k % 3])
          board.fail($sformatf("route entry %0d of phy %0d reads %h during a walk", k % 3, k % 4, word));
        held = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          read_table(w, int'(way_index(stable[k % 3][59:0], w)), word);
          if (word == {1'b1, 3'd0, stable[k % 3][59:0]})
            held = 1'b1;
        end
        if (!held)
          board.fail($sformatf("no hash way holds %h during a walk", stable[k % 3]));
      end
      wait_walk(count, 600);
      check_routes();

      // BIST with the core held in reset, then lookups and a walk
      note("BIST with the core held in reset, then lookups and a walk");
      walk_baseline(count);
      check_expander_list(2);
      bit_reset_hold();
      read_table(TABLE_ROUTE, 0, word);
      if (word != 0)
        board.fail($sformatf("route index 0 reads %h with the core in reset", word));
      read_table(0, int'(way_index(stable[1][59:0], 0)), word);
      if (word != 0)
        board.fail($sformatf("hash way 0 reads %h with the core in reset", word));
      read_table(TABLE_EXPANDERS, 0, word);
      if (word != 0)
        board.fail($sformatf("expander list index 0 reads %h with the core in reset", word));
      write_register(REG_CONTROL, 32'h5);
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL during BIST");
      for (int poll = 0; poll < 60; poll++) begin
        read_register(REG_STATUS, value);
        if (value[STATUS_BIST_DONE])
          break;
        #(2us);
      end
      if (!value[STATUS_BIST_DONE] || value[STATUS_BIST_FAIL])
        board.fail($sformatf("BIST ends with STATUS %h", value));
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS after BIST");
      expect_register(REG_STATUS, 32'hFFFF_FFFE, 32'h028, "STATUS after BIST with the core held in reset");
      clear_resets(1'b1);
      wait_west_ready();
      board.walk_commit();
      predict_walk();
      wait_walk(count, 300);
      rewalk();
      check_routes();
      drain();
      probe_devices();
      check_counters();
    endtask

    // The list holds one entry for each expander walked and nothing beyond. Each entry is read again
    // right after a read of another table, so a read that returns the previous word shows.
    task check_expander_list(int listed);
      logic [63:0] entry [$];
      logic [63:0] word;
      for (int i = 0; i <= listed; i++) begin
        read_table(TABLE_EXPANDERS, i, word);
        entry.push_back(word);
      end
      for (int i = 0; i < listed; i++) begin
        if (entry[i] == 0)
          board.fail($sformatf("expander list index %0d reads 0 with %0d expanders walked", i, listed));
        for (int k = 0; k < i; k++)
          if (entry[k] == entry[i])
            board.fail($sformatf("expander list indexes %0d and %0d both read %h", k, i, entry[i]));
      end
      if (entry[listed] != 0)
        board.fail($sformatf("expander list index %0d reads %h with %0d expanders walked", listed, entry[listed], listed));
      for (int i = 0; i < listed; i++) begin
        read_table(TABLE_ATTACHED, 23, word);
        read_table(TABLE_EXPANDERS, i, word);
        if (word != entry[i])
          board.fail($sformatf("expander list index %0d reads %h, then %h", i, entry[i], word));
      end
    endtask

    // core held in reset for BIST
    task bit_reset_hold();
      int edges;
      edges = spi.final_edges;
      fork
        begin
          wait (spi.final_edges != edges);
          reset_model($realtime, 1'b1);
        end
      join_none
      spi.write_register(REG_CONTROL, 32'h1);
      #(40 * period_ns);
    endtask

    // Model side of a register-bit reset, from the last SPI edge of the frame that sets it.
    task reset_model(realtime set_edge, bit core);
      board.reset_begins(set_edge, 20);
      board.level_now = LEVEL_OPTIONAL;
      board.clear_attach(set_edge + 60 * period_ns);
      if (core) begin
        tables.clear();
        board.tables_cleared();
      end
      board.reset_recheck(set_edge, 20);
      #(40 * period_ns);
      board.level_now = LEVEL_FORBIDDEN;
    endtask

    // HASH FILL, A FULL SET AND LOOKUPS AROUND INSERTS
    task run_hash();
      logic [31:0]  count;
      logic [59:0]  kernel [$];
      logic [59:0]  base;
      logic [59:0]  colliding [$];
      logic [59:0]  offset;
      logic [63:0]  word;
      bit           fresh_slots;
      bit           distinct;
      int           hits;
      int           fill_per_port;
      power_up();
      configure(20000);
      if (!$value$plusargs("fill=%d", fill_per_port))
        fill_per_port = 240;
      // Port 0 takes every route index: 200 drives, a second-level expander and its 55 drives. An
      // expander reports at most 255 phys.
      first = add_expander(205, 4);
      add_drives(first, 4, 200);
      third = add_expander(56, 0);
      third.connect(0, DEVICE_EXPANDER, first.address);
      add_drives(third, 1, 55);
      first.connect(204, DEVICE_EXPANDER, third.address);
      second = add_expander(9 + fill_per_port, 4);
      add_drives(second, 4, fill_per_port);
      attach_expander(0, first);
      attach_expander(1, second);
      attach_drives();

      // five more addresses that share all four way indexes, in slots no other device can take
      index_kernel(kernel);
      if (kernel.size() < 24)
        board.fail($sformatf("index kernel of dimension %0d", kernel.size()));
      for (int attempt = 0; attempt < 1000; attempt++) begin
        base = {28'($urandom), $urandom};
        fresh_slots = 1'b1;
        for (int w = 0; w < WAYS; w++)
          if (slot_count[w][way_index(base, w)] != 0)
            fresh_slots = 1'b0;
        if (fresh_slots)
          break;
      end
      colliding.push_back(base);
      while (colliding.size() < 5) begin
        offset = '0;
        foreach (kernel[i])
          if ($urandom % 2)
            offset = offset ^ kernel[i];
        distinct = 1'b1;
        foreach (colliding[i])
          if (colliding[i] == (base ^ offset))
            distinct = 1'b0;
        if (distinct)
          colliding.push_back(base ^ offset);
      end
      foreach (colliding[i]) begin
        if (all_indexes(colliding[i]) != all_indexes(base))
          board.fail("kernel offset moves a way index");
        second.connect(spare_phy(second), DEVICE_END, {4'h5, colliding[i]});
        known_devices.push_back({4'h5, colliding[i]});
        board.uncertain[colliding[i]] = 1'b1;
      end

      // fill with lookups aimed at the devices just reported
      write_register(REG_IRQ_ENABLE, 32'h01);
      hammer = 1'b1;
      stream_mode = 1;
      stream_spacing = 2;
      stream_run = 1'b1;
      walk_baseline(count);
      announce_phys();
      predict_walk();
      wait_walk(count, 4500);
      hammer = 1'b0;
      stream_mode = 0;
      stream_spacing = 0;
      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 1, "REFUSED_COUNT after the fill");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h09, "IRQ_STATUS after a refused insert");
      if (irq !== 1'b1)
        board.fail("irq low with the refused cause set and enabled");
      check_routes(1'b0, 6);
      drain();
      probe_devices();

      // exactly four of the five hold a way
      hits = 0;
      foreach (colliding[i])
        if (board.last_code.exists({4'h5, colliding[i]}) && board.last_code[{4'h5, colliding[i]}] == RESULT_TABLE * 32 + 1)
          hits++;
      if (hits != 4)
        board.fail($sformatf("%0d of five addresses in one full set route by the table", hits));
      for (int w = 0; w < WAYS; w++) begin
        read_table(w, int'(way_index(base, w)), word);
        distinct = 1'b0;
        foreach (colliding[i])
          if (word == {1'b1, 3'd1, colliding[i]})
            distinct = 1'b1;
        if (!distinct)
          board.fail($sformatf("hash way %0d index %0d reads %h", w, way_index(base, w), word));
      end
      write_register(REG_IRQ_STATUS, 32'h01);
      check_irq_pin("refused cause cleared");

      // Every device of port 0 must be found at its index, the last one included. Only the fifth
      // address of the full set is refused again.
      note("second walk with every route index of port 0 in use");
      walk_baseline(count);
      predict_walk();
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 4500);
      expect_register(REG_REFUSED_COUNT, 32'hFFFF_FFFF, 32'(tables.hash.refused), "REFUSED_COUNT after the second walk");
      read_table(TABLE_ROUTE, ROUTE_INDEXES - 1, word);
      if (word[63:60] != 4'b0101 || tables.route[0].position(word[59:0]) < 0)
        board.fail($sformatf("route index %0d of port 0 reads %h after the second walk", ROUTE_INDEXES - 1, word));
      check_routes(1'b0, 6);
    endtask

    // SMP TIMEOUTS, SHORT, ERROR, LONG, LATE AND STALE RESPONSES
    task clear_behaviour();
      topo.answer_mode.delete();
      topo.withheld.delete();
      topo.late.delete();
      topo.errors.delete();
      topo.seen.delete();
      late_first.delete();
      answer_delay.delete();
      foreach (short_keys[i])
        topo.answer_mode[short_keys[i]] = ANSWER_SHORT;
    endtask

    task expect_drops(logic [31:0] baseline, string what);
      while (outgoing.size() > 0 || west.urgent.size() > 0)
        #1us;
      #2us;
      expect_register(REG_SMP_DROP_COUNT, 32'hFFFF_FFFF, baseline + 32'(expected_drops), what);
    endtask

    // Targets of the DISCOVERs sent since the behaviour was last cleared.
    function bit discover_sent(logic [63:0] target);
      foreach (topo.seen[key])
        if (key[71:8] == target && key[7])
          return 1'b1;
      return 1'b0;
    endfunction

    task run_smp();
      logic [31:0] count;
      logic [31:0] drops;
      logic [31:0] status;
      logic [63:0] removed;
      logic [63:0] truncated;
      logic [71:0] unanswered;
      logic [71:0] empty_phys [$];
      int          sends;
      power_up();
      configure(1200);
      first = add_expander(12, 4);
      add_drives(first, 4, 3);
      third = add_expander(4, 1);
      third.connect(0, DEVICE_EXPANDER, first.address);
      add_drives(third, 1, 2);
      first.connect(7, DEVICE_END, new_address());
      first.connect(8, DEVICE_EXPANDER, third.address);
      second = add_expander(7, 4);
      add_drives(second, 4, 2);
      attach_expander(0, first);
      attach_expander(1, second);
      attach_drives();

      // A DISCOVER response of 26 bytes carries only bytes 24 and 25 of the attached address, so the
      // drive is recorded with bytes 26 to 31 at zero.
      truncated = new_address(1'b1);
      first.connect(9, DEVICE_END, {truncated[63:48], 16'($urandom | 1), $urandom});
      short_keys.push_back(request_key(first.address, 1'b1, 9));
      topo.answer_mode[request_key(first.address, 1'b1, 9)] = ANSWER_SHORT;

      // failed results answered on a resend still give a complete walk
      topo.answer_mode[request_key(first.address, 1'b0, 0)] = ANSWER_SHORT;
      topo.answer_mode[request_key(first.address, 1'b1, 4)] = ANSWER_LONG;
      topo.errors[request_key(first.address, 1'b1, 7)] = 1;
      topo.withheld[request_key(third.address, 1'b1, 1)] = 1;
      topo.late[request_key(third.address, 1'b1, 1)] = 1;
      topo.answer_mode[request_key(third.address, 1'b1, 2)] = ANSWER_STALE_FIRST;
      topo.errors[request_key(second.address, 1'b0, 0)] = 2;

      read_register(REG_SMP_DROP_COUNT, drops);
      expected_drops = 0;
      stream_run = 1'b1;
      walk_baseline(count);
      announce_phys();
      predict_walk();
      if (!walk_complete_expected)
        board.fail("model expects an incomplete walk with every request answered on a resend");
      wait_walk(count, 600);
      check_routes();
      check_hash_port(truncated, 0, "drive from a 26-byte DISCOVER response");
      for (int k = 0; k < 3; k++)
        send_open(truncated, 8 + k);
      send_open(first.attached[9], 12);
      drain();
      if (!board.last_code.exists(truncated) || board.last_code[truncated] != RESULT_TABLE * 32)
        board.fail("drive from a 26-byte DISCOVER response does not route by the table to port 0");
      stream_run = 1'b1;
      expect_drops(drops, "SMP_DROP_COUNT after late and stale chunks");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h28, "IRQ_STATUS after walk_done and smp_drop");

      // chunks for slots with nothing outstanding
      note("chunks for slots with nothing outstanding");
      for (int slot = 0; slot < 8; slot++) begin
        west.push_urgent(smp_chunk(slot, 1'($urandom), slot, slot % 2, 64'h4110_0000_0000_0000, 2 + 2 * (slot % 4)));
        expected_drops++;
      end
      expect_drops(drops, "SMP_DROP_COUNT after chunks for free slots");

      // a request never answered: no sweep, walk_incomplete, tables kept
      note("a request never answered: no sweep, walk_incomplete, tables kept");
      clear_behaviour();
      removed = first.attached[4];
      first.disconnect(4);
      topo.withheld[request_key(first.address, 1'b1, 5)] = 3;
      walk_baseline(count);
      predict_walk();
      if (walk_complete_expected)
        board.fail("model expects a complete walk with a request withheld");
      write_register(REG_CONTROL, 32'h8);
      wait_walk(count, 600);
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFF7, 32'h02, "IRQ_STATUS after an incomplete walk");
      check_routes();

      // a failed result on every send of a REPORT GENERAL: its DISCOVERs are not sent
      note("failed REPORT GENERAL on every send: no DISCOVER, no sweep, tables kept");
      clear_behaviour();
      second.disconnect(5);
      topo.answer_mode[request_key(second.address, 1'b0, 0)] = ANSWER_ERROR;
      walk_baseline(count);
      predict_walk();
      if (walk_complete_expected)
        board.fail("model expects a complete walk with a REPORT GENERAL failing");
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      if (discover_sent(second.address))
        board.fail("DISCOVER sent to an expander whose REPORT GENERAL failed on every send");
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFF7, 32'h02, "IRQ_STATUS after a failed REPORT GENERAL");
      check_routes();

      // a REPORT GENERAL that times out on every send: the walk still ends
      note("REPORT GENERAL unanswered on every send: the walk ends incomplete");
      clear_behaviour();
      third.disconnect(2);
      topo.withheld[request_key(third.address, 1'b0, 0)] = 3;
      walk_baseline(count);
      predict_walk();
      write_register(REG_CONTROL, 32'h8);
      #(4 * smp_timeout * period_ns / 3.0);
      expect_register(REG_STATUS, 32'hFFFF_FEFF, 32'h083, "STATUS while a walk waits on a timer");
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      if (discover_sent(third.address))
        board.fail("DISCOVER sent to an expander whose REPORT GENERAL was never answered");
      check_routes();

      // every request answered again: the sweep removes what left
      note("every request answered again: the sweep removes what left");
      clear_behaviour();
      walk_baseline(count);
      predict_walk();
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      check_routes();

      // PHY VACANT (0x16) and PHY DOES NOT EXIST (0x10) answer a DISCOVER with nothing attached,
      // whatever the other bytes hold. The third expander's last phy gets one final chunk of 0x16.
      note("DISCOVERs answered PHY VACANT and PHY DOES NOT EXIST: the walk completes and sweeps those phys");
      clear_behaviour();
      empty_phys.delete();
      empty_phys.push_back(request_key(first.address, 1'b1, 5));
      empty_phys.push_back(request_key(third.address, 1'b1, 3));
      empty_phys.push_back(request_key(first.address, 1'b1, 6));
      empty_phys.push_back(request_key(second.address, 1'b1, 4));
      topo.answer_mode[empty_phys[0]] = ANSWER_VACANT;
      topo.answer_mode[empty_phys[1]] = ANSWER_VACANT_SHORT;
      topo.answer_mode[empty_phys[2]] = ANSWER_ABSENT;
      topo.answer_mode[empty_phys[3]] = ANSWER_ABSENT_SHORT;
      walk_baseline(count);
      predict_walk();
      if (!walk_complete_expected || tables.route[0].position(first.attached[5][59:0]) >= 0 ||
          tables.route[0].position(first.attached[6][59:0]) >= 0 ||
          tables.route[1].position(second.attached[4][59:0]) >= 0)
        board.fail("model keeps a drive behind a phy answered with nothing attached");
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      foreach (empty_phys[i]) begin
        sends = topo.seen.exists(empty_phys[i]) ? topo.seen[empty_phys[i]] : 0;
        if (sends != 1)
          board.fail($sformatf("DISCOVER to %h phy %0d answered with function result 0x%h sent %0d times",
                               empty_phys[i][71:8], empty_phys[i][6:0], discover_result(topo.mode_of(empty_phys[i])), sends));
      end
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h08, "IRQ_STATUS after a walk with empty_phys and absent phys");
      check_routes();
      check_hash_port(first.attached[5], -1, "drive behind a phy answered PHY VACANT");
      check_hash_port(first.attached[6], -1, "drive behind a phy answered PHY DOES NOT EXIST");
      check_hash_port(second.attached[4], -1, "drive behind a phy answered PHY DOES NOT EXIST in four bytes");

      // one failed REPORT GENERAL and one failed DISCOVER, topology unchanged: the sweep keeps every drive
      note("failed results answered on a resend, topology unchanged: nothing swept");
      clear_behaviour();
      topo.errors[request_key(first.address, 1'b0, 0)] = 1;
      topo.errors[request_key(second.address, 1'b1, 4)] = 1;
      walk_baseline(count);
      predict_walk();
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h08, "IRQ_STATUS after a complete walk");
      check_routes();

      // every slot taken by an unanswered DISCOVER
      note("every slot waits on an unanswered DISCOVER: each is sent three times and the walk ends incomplete");
      clear_behaviour();
      for (int p = 0; p < SMP_SLOTS; p++)
        topo.withheld[request_key(first.address, 1'b1, p)] = 3;
      walk_baseline(count);
      predict_walk();
      if (walk_complete_expected)
        board.fail("model expects a complete walk with every slot unanswered");
      write_register(REG_CONTROL, 32'h8);

      // With no slot free, a resend can go out once a quarantine ends, twice SMP_TIMEOUT after
      // the send before it, so three sends fit in six timeouts.
      walk_count_exact = 1'b1;
      wait_walk(count, int'(6.0 * smp_timeout * period_ns / 1000.0) + 150);
      for (int p = 0; p < SMP_SLOTS; p++) begin
        unanswered = request_key(first.address, 1'b1, p);
        sends = topo.seen.exists(unanswered) ? topo.seen[unanswered] : 0;
        if (sends != 3)
          board.fail($sformatf("unanswered DISCOVER to %h phy %0d sent %0d times, expected a send and two resends",
                               first.address, p, sends));
      end
      expect_register(REG_IRQ_STATUS, 32'hFFFF_FFF7, 32'h02, "IRQ_STATUS after every slot went unanswered");
      check_routes();
      drain();
      probe_devices();
      expect_drops(drops, "SMP_DROP_COUNT at the end");
    endtask

    // MURPHI COUNTEREXAMPLES ON THE SMP EXCHANGE
    task check_hash_port(logic [63:0] address, int port, string what);
      logic [63:0] word;
      int          held;
      held = 0;
      for (int w = 0; w < WAYS; w++) begin
        read_table(w, int'(way_index(address[59:0], w)), word);
        if (word[63] && word[59:0] == address[59:0]) begin
          held++;
          if (int'(word[62:60]) != port)
            board.fail($sformatf("%s: hash way %0d holds %h with port %0d, expected port %0d", what, w, address, word[62:60], port));
        end
      end
      if (held != (port >= 0 ? 1 : 0))
        board.fail($sformatf("%s: %0d hash ways hold %h", what, held, address));
    endtask

    task wait_request(logic [71:0] key, int limit_us);
      realtime start;
      start = $realtime;
      while (!topo.seen.exists(key) && $realtime - start < limit_us * 1000.0)
        #100ns;
      if (!topo.seen.exists(key))
        board.fail($sformatf("no request to %h within %0d us", key[71:8], limit_us));
    endtask

    task run_exchange();
      logic [31:0]  count;
      logic [31:0]  drops;
      logic [71:0]  general;
      logic [60:0]  devices [$];
      bit           complete;
      realtime      request_time;
      power_up();
      configure(2000);
      first = add_expander(30, 4);
      add_drives(first, 4, 6);
      second = add_expander(8, 4);
      add_drives(second, 4, 2);
      attach_expander(0, first);
      attach_expander(1, second);
      attach_drives();
      general = request_key(first.address, 1'b0, 0);
      read_register(REG_SMP_DROP_COUNT, drops);
      expected_drops = 0;
      stream_run = 1'b1;
      rewalk();
      check_routes();

      // Other slots are kept busy past the timeout, so a resend without the quarantine would take the
      // timed-out slot and then its late answer.
      note("late answer after a timeout, other slots busy at the timeout");
      clear_behaviour();
      topo.withheld[general] = 1;
      topo.late[general] = 1;
      answer_delay[request_key(second.address, 1'b0, 0)] = 2000.0;
      anchor_key = general;
      anchor_target = second.address;
      anchor_set = 1'b0;
      anchor_enabled = 1'b1;
      walk_baseline(count);
      predict_walk();
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      anchor_enabled = 1'b0;
      check_routes();
      expect_drops(drops, "SMP_DROP_COUNT after a late answer to a timed-out slot");

      // Two restarts bring the walk bit back while the first REPORT GENERAL is still out. Its slot stays
      // quarantined until its answer comes, just before twice SMP_TIMEOUT.
      note("two quick restarts with a request outstanding");
      write_register(REG_SMP_TIMEOUT, 32'd4000);
      clear_behaviour();
      late_first[general] = 190;
      walk_baseline(count);
      predict_walk();
      write_register(REG_CONTROL, 32'h8);
      wait_request(general, 100);
      request_time = last_request[general];
      while ($realtime < request_time + 0.4 * smp_timeout * period_ns ||
             outgoing.size() > 1 || west.urgent.size() > 0 || $realtime - last_request_seen < 2000.0)
        #100ns;
      if ($realtime > request_time + 0.6 * smp_timeout * period_ns)
        board.fail("two quick restarts: other requests still out at 0.6 x SMP_TIMEOUT");
      slow_answers = 1'b1;
      send_broadcast(2);
      #2us;
      send_broadcast(17);
      wait_walk(count, 600);
      slow_answers = 1'b0;
      check_routes();
      expect_drops(drops, "SMP_DROP_COUNT after an answer from before two restarts");

      // The old DISCOVER answer of port 0 is held until port 1 has answered for the moved drive, so the
      // last insert carries the old port. The next walk must insert the drive with port 1 again.
      note("drive moved from port 0 to port 1 during a walk, port 1 answered first");
      quiesce();
      drain();
      clear_behaviour();
      moved_drive = first.attached[4];
      move_from_phy = 4;
      move_to_phy = second.phy_count - 1;
      move_from_key = request_key(first.address, 1'b1, move_from_phy);
      move_to_key = request_key(second.address, 1'b1, move_to_phy);
      move_order_reached = 1'b0;
      move_to_seen_early = 1'b0;
      move_armed = 1'b1;
      walk_baseline(count);
      walk_complete_expected = 1'b1;
      write_register(REG_CONTROL, 32'h8);
      walk_count_exact = 1'b1;
      wait_walk(count, 600);
      move_armed = 1'b0;
      move_from_key = '0;
      move_to_key = '0;
      if (!move_order_reached)
        board.fail("moved drive: port 1's DISCOVER was not answered while port 0's old answer was held");
      collect_walk(devices, complete);
      devices.push_back({1'b0, moved_drive[59:0]});
      tables.apply_walk(devices, 1'b1);
      board.walk_settle(tables.hash);
      board.walk_commit();
      check_routes();
      check_hash_port(moved_drive, tables.hash.port_of(moved_drive[59:0]), "after the walk with the move");
      full_walk(600);
      check_routes();
      check_hash_port(moved_drive, 1, "after the next walk");
      for (int k = 0; k < 4; k++)
        send_open(moved_drive, 8 + k);
      drain();
      if (!board.last_code.exists(moved_drive) || board.last_code[moved_drive] != RESULT_TABLE * 32 + 1)
        board.fail("moved drive does not route by the table to port 1");

      // Answers to the requests still out at a core reset arrive once west_ready is back. The reset
      // quarantines every slot, so each of their chunks is dropped and counted.
      note("answers to requests from before a core reset arrive after it");
      clear_behaviour();
      stream_run = 1'b1;
      walk_baseline(count);
      write_register(REG_CONTROL, 32'h8);
      wait_request(general, 100);
      hold_answers = 1'b1;
      while (held_answers.size() == 0 || outgoing.size() > 0 || west.urgent.size() > 0)
        #100ns;
      wait_urgent_sent();
      bit_reset(1'b1, 1'b0, 1'b0);
      hold_answers = 1'b0;
      foreach (held_answers[i])
        foreach (held_answers[i].chunks[c]) begin
          west.push_urgent(held_answers[i].chunks[c]);
          expected_drops++;
        end
      note($sformatf("%0d answers held across the reset", held_answers.size()));
      held_answers.delete();
      predict_walk();
      wait_walk(count, 300);
      expect_drops(drops, "SMP_DROP_COUNT after answers from before a core reset");
      rewalk();
      check_routes();
      probe_devices();
      expect_drops(drops, "SMP_DROP_COUNT at the end");
      check_counters();
    endtask

    // LOOKUPS ACROSS THE END OF THE ZERO FILL
    task fill_window(realtime length, bit with_devices);
      realtime     stop;
      int          choice;
      logic [63:0] destination;
      stop = $realtime + length;
      board.no_table_now = 1'b1;
      while ($realtime < stop) begin
        @(posedge west_clk);
        if (west.open_backlog() < 2) begin
          choice = int'($urandom % 4);
          if (with_devices && known_devices.size() > 0 && choice == 3)
            destination = known_devices[$urandom % known_devices.size()];
          else
            destination = choice[0] ? 64'h5FFF_FFFF_FFFF_FFFF : 64'h5000_0000_0000_0000;
          send_open(destination, int'($urandom % PHYS));
        end
      end
      wait_west_idle();
      board.no_table_now = 1'b0;
    endtask

    task run_fill();
      int edges;
      rst_n = 1'b1;
      #2ns;
      rst_n = 1'b0;
      #(200.0 + ($urandom % 50));
      note("OPENs at full rate across the fill after a chip reset");
      chip_reset(200);
      fork
        fill_window(1000 * period_ns, 1'b0);
        write_register(REG_SMP_TIMEOUT, 32'd2000);
      join
      expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h081, "STATUS after the fill");
      drain();
      configure(2000);
      first = add_expander(8, 4);
      add_drives(first, 4, 3);
      attach_expander(0, first);
      attach_drives();
      rewalk();
      check_routes();
      probe_devices();

      note("OPENs at full rate across the fill after a core reset");
      edges = spi.final_edges;
      fork
        begin
          wait (spi.final_edges != edges);
          reset_model($realtime, 1'b1);
        end
      join_none
      spi.write_register(REG_CONTROL, 32'h1);
      #(50 * period_ns);
      fork
        begin
          #(50.0 + 39 * 100.0 - 10.0);
          board.level_now = LEVEL_OPTIONAL;
        end
        begin
          edges = spi.final_edges;
          wait (spi.final_edges != edges);
          fill_window(1100 * period_ns, 1'b1);
        end
        spi.write_register(REG_CONTROL, 0);
      join
      clear_slots(spi.last_edge, smp_timeout);
      wait_west_ready();
      board.walk_commit();
      drain();
      rewalk();
      check_routes();

      note("OPENs at full rate across the fill after a chip reset with the tables full");
      chip_reset(200);
      fork
        fill_window(1000 * period_ns, 1'b1);
        write_register(REG_SMP_TIMEOUT, 32'd2000);
      join
      drain();
      reconfigure();
      rewalk();
      check_routes();
      probe_devices();
      check_counters();
    endtask

    // LOOKUP CORNERS AND MALFORMED MESSAGES
    task directed_open(logic [63:0] destination, int source);
      send_open(destination, source);
    endtask

    task run_lookups();
      logic [31:0] count;
      logic [31:0] walks;
      logic [63:0] device;
      logic [63:0] drive;
      logic [63:0] old_address;
      logic [63:0] new_address_value;
      logic [159:0] body;
      power_up();
      configure(3000);
      first = add_expander(8, 4);
      add_drives(first, 4, 3);
      attach_expander(0, first);
      attach_drives();
      rewalk();
      device = first.attached[4];
      drive = phy_address[23];

      // source phy 23, tag 255, direct hit on phy 23
      note("source phy 23, tag 255, direct hit on phy 23");
      write_register(REG_SUBTRACTIVE, 32'h100 | 32'd9);
      board.next_tag = 8'd255;
      directed_open(drive, 23);
      directed_open(device, 23);
      directed_open({4'h5, 28'($urandom), $urandom}, 23);
      drain();
      if (!board.last_code.exists(drive) || board.last_code[drive] != RESULT_DIRECT * 32 + 23)
        board.fail("OPEN from phy 23 with tag 255 to the drive on phy 23 not routed direct");

      // own address, and unmatched OPENs from and not from the subtractive phy
      note("own address, and unmatched OPENs from and not from the subtractive phy");
      write_register(REG_SUBTRACTIVE, 32'h100 | 32'd23);
      #(50 * period_ns);
      directed_open(own_address, 23);
      directed_open(own_address, 0);
      directed_open({4'h5, 28'($urandom), $urandom}, 23);
      directed_open({4'h5, 28'($urandom), $urandom}, 22);
      directed_open({$urandom, $urandom}, 23);
      drain();
      write_register(REG_SUBTRACTIVE, 32'h017);
      #(50 * period_ns);
      directed_open({4'h5, 28'($urandom), $urandom}, 4);
      directed_open(own_address, 4);
      drain();
      write_register(REG_SUBTRACTIVE, 32'h100 | 32'd5);
      #(50 * period_ns);

      // NAA nibble and all 64 bits of the direct compare
      note("NAA nibble and all 64 bits of the direct compare");
      for (int n = 0; n < 16; n++) begin
        directed_open({4'(n), device[59:0]}, int'($urandom % PHYS));
        directed_open({4'(n), own_address[59:0]}, int'($urandom % PHYS));
        directed_open({4'(n), drive[59:0]}, int'($urandom % PHYS));
      end
      for (int b = 0; b < 64; b += 7) begin
        directed_open(drive ^ (64'd1 << b), 5);
        directed_open(own_address ^ (64'd1 << b), 6);
      end
      drain();

      // link state, device type and the lowest of two phys
      note("link state, device type and the lowest of two phys");
      old_address = new_address();
      set_phy(12, 1'b0, DEVICE_END, old_address);
      set_phy(13, 1'b1, DEVICE_NONE, old_address);
      set_phy(14, 1'b1, 3, old_address);
      wait_urgent_sent();
      #(20 * period_ns);
      directed_open(old_address, 2);
      drain();
      set_phy(15, 1'b1, DEVICE_END, old_address);
      set_phy(16, 1'b1, DEVICE_EXPANDER, old_address);
      wait_urgent_sent();
      #(20 * period_ns);
      directed_open(old_address, 2);
      set_phy(12, 1'b1, DEVICE_END, old_address);
      wait_urgent_sent();
      #(20 * period_ns);
      directed_open(old_address, 2);
      drain();

      // address change under traffic: old or new, never a mix
      note("address change under traffic: old or new, never a mix");
      new_address_value = new_address();
      focus.delete();
      focus.push_back(old_address);
      focus.push_back(new_address_value);
      focus.push_back({old_address[63:32], new_address_value[31:0]});
      focus.push_back({new_address_value[63:32], old_address[31:0]});
      stream_mode = 1;
      stream_run = 1'b1;
      for (int k = 0; k < 12; k++) begin
        #(200.0 + ($urandom % 300));
        set_phy(12, 1'b1, DEVICE_END, (k % 2) ? old_address : new_address_value);
        set_phy(15, k % 3 != 0, DEVICE_END, (k % 2) ? new_address_value : old_address);
      end
      #2us;
      drain();
      stream_mode = 0;

      // malformed messages, each followed by a lookup
      note("malformed messages, each followed by a lookup");
      read_register(REG_WALK_COUNT, walks);
      write_register(REG_IRQ_STATUS, 32'h3F);
      for (int k = 0; k < 17; k++) begin
        body = {$urandom, $urandom, $urandom, $urandom, $urandom};
        case (k)
          0:  west.push_urgent(raw_message({body[159:16], 2'b00, 8'h11, 5'd3, 1'b0}, 4));
          1:  west.push_urgent(raw_message({body[159:16], 2'b00, 8'h12, 5'd3, 1'b0}, 6));
          2:  west.push_urgent(raw_message({body[159:16], 2'b00, 8'h13, 5'd3, 1'b0}, 1));
          3:  west.push_urgent(raw_message({body[159:16], 2'b00, 8'h14, 5'd24, 1'b0}, 5));
          4:  west.push_urgent(raw_message({body[159:16], 2'b00, 8'h15, 5'd31, 1'b0}, 5));
          5:  west.push_urgent(raw_message({body[159:16], 2'b00, 8'h16, 5'd3, 1'b1}, 5));
          6:  west.push_urgent(raw_message({body[159:16], 2'b01, 5'd9, 1'b1, 2'd1, 6'd0}, 3));
          7:  west.push_urgent(raw_message({body[159:16], 2'b01, 5'd25, 1'b1, 2'd1, 6'd0}, 5));
          8:  west.push_urgent(raw_message({body[159:16], 2'b01, 5'd9, 1'b1, 2'd1, 6'd4}, 5));
          9:  west.push_urgent(raw_message({body[159:16], 2'b10, 5'd3, 9'd0}, 2));
          10: west.push_urgent(raw_message({body[159:16], 2'b10, 5'd24, 9'd0}, 1));
          11: west.push_urgent(raw_message({body[159:16], 2'b10, 5'd3, 9'd256}, 1));
          12: west.push_urgent(raw_message({body[159:16], 2'b11, 3'd1, 1'b0, 7'd0, 1'b1, 2'b00}, 1));
          13: west.push_urgent(raw_message({body[159:16], 2'b11, 3'd1, 1'b0, 7'd0, 1'b1, 2'b00}, 6));
          14: west.push_urgent(raw_message({body[159:16], 2'b11, 3'd1, 1'b0, 7'd0, 1'b1, 2'b10}, 3));
          15: west.push_urgent(raw_message({body[159:16], 2'b00, 8'h17, 5'd3, 1'b0}, 8));
          default: west.push_urgent(raw_message({body[159:16], 2'b01, 5'd9, 1'b1, 2'd1, 6'd0}, 10));
        endcase
        directed_open(pick_destination(), int'($urandom % PHYS));
        wait_west_idle();
      end
      #(20us);
      drain();
      expect_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF, 32'(board.malformed_sent), "MALFORMED_COUNT");
      expect_register(REG_IRQ_STATUS, 32'h04, 32'h04, "malformed cause");
      expect_register(REG_WALK_COUNT, 32'hFFFF_FFFF, walks, "WALK_COUNT after malformed messages");
      check_counters();
      if ($test$plusargs("capture"))
        run_capture();
    endtask

    // CAPTURE MODE
    // west_clk stops, so the west bus reaches the chip only if the link side runs on core_clk. SPI is
    // not used in this mode, so the registers keep their chip-reset values.
    task run_capture();
      logic [63:0] drive [3];
      logic [63:0] other;
      note("capture mode: west_clk stopped, west bus and east bus on core_clk");
      drain();
      monitor_enable = 1'b0;
      west_clock_stop = 1'b1;
      #20ns;
      board.level_now = LEVEL_FORBIDDEN;
      test_mode = 1'b1;
      rst_n = 1'b0;
      #400ns;
      board.reset_registers();
      board.clear_attach(0);
      tables.clear();
      board.tables_cleared();
      board.walk_commit();
      own_address = '0;
      rst_n = 1'b1;
      capture_held = 1'b0;
      board.latency_free = 1'b1;
      capture_mode = 1'b1;
      repeat (700)
        @(posedge core_clk);

      board.level_now = LEVEL_MANDATORY;
      for (int k = 0; k < 3; k++) begin
        drive[k] = new_address();
        set_phy(10 + 3 * k, k != 2, DEVICE_END, drive[k]);
      end
      while (!west.idle())
        @(posedge core_clk);
      repeat (40)
        @(posedge core_clk);
      other = new_address();
      send_open(drive[0], 3);
      send_open(drive[1], 22);
      send_open(drive[2], 0);
      send_open(64'd0, 5);
      send_open(other, 7);
      send_open(drive[0], 10);
      while (!west.idle())
        @(posedge core_clk);
      repeat (200)
        @(posedge core_clk);
      if (board.mandatory_pending() > 0)
        board.fail($sformatf("%0d OPENs in capture mode without a decision", board.mandatory_pending()));
      board.drop_unanswered();
      if (!board.last_code.exists(drive[0]) || board.last_code[drive[0]] != RESULT_DIRECT * 32 + 10)
        board.fail("OPEN in capture mode to the drive on phy 10 not routed direct");
      if (!board.last_code.exists(64'd0) || board.last_code[64'd0] != RESULT_DIRECT * 32 + OWN_TARGET)
        board.fail("OPEN in capture mode to the own address not routed to phy 31");
    endtask

    // CAPTURE MODE FROM POWER-UP
    // test_mode is high from time zero and west_clk never runs. Every reset comes from rst_n, and SPI
    // is not used, so the registers keep their chip-reset values (own address 0, no subtractive phy).
    task run_capture_power_up();
      int          offered_before;
      int          answered_before;
      logic [63:0] before_reset [8];
      note("capture mode from power-up: west_clk stopped, west bus and east bus on core_clk");
      board.latency_free = 1'b1;
      rst_n = 1'b1;
      #2ns;
      capture_reset();

      // direct phys, table-routing phys and an expander on a direct phy
      capture_phys();
      capture_traffic(160, 1'b1);
      capture_checks();

      // chip reset in mid-traffic, after which no phy is attached
      note("chip reset in capture mode under full-rate OPENs");
      for (int k = 0; k < 8; k++)
        before_reset[k] = phy_address[8 + 2 * k];
      fork
        capture_traffic(40, 1'b0);
        begin
          repeat (60 + $urandom % 40)
            @(posedge core_clk);
          capture_reset();
        end
      join
      offered_before = board.offered;
      answered_before = board.answered;
      for (int k = 0; k < 8; k++)
        send_open(before_reset[k], 3);
      send_open(64'd0, 4);
      capture_idle();
      for (int k = 0; k < 8; k++)
        if (!board.last_code.exists(before_reset[k]) || board.last_code[before_reset[k]] != RESULT_REJECT * 32)
          board.fail($sformatf("OPEN in capture mode to %h, attached before the reset, not rejected", before_reset[k]));
      if (board.answered - answered_before != board.offered - offered_before)
        board.fail($sformatf("%0d of %0d OPENs answered in capture mode after the reset",
                             board.answered - answered_before, board.offered - offered_before));

      // phys announced again after the reset
      capture_phys();
      capture_traffic(160, 1'b1);
      capture_checks();
      note($sformatf("capture mode: %0d OPENs offered, %0d decisions", board.offered, board.answered));
      if (board.answered < 300)
        board.fail($sformatf("only %0d decisions in capture mode", board.answered));
    endtask

    // The reset is released on a falling edge, away from the core_clk edge that the registers use.
    task capture_reset();
      board.reset_begins($realtime, 20);
      board.level_now = LEVEL_OPTIONAL;
      rst_n = 1'b0;
      #10ns;
      board.level_now = LEVEL_FORBIDDEN;
      #(400.0 + ($urandom % 50));
      west.flush_opens();
      while (!west.idle())
        @(posedge core_clk);
      board.reset_registers();
      board.clear_attach(0);
      tables.clear();
      board.tables_cleared();
      board.walk_commit();
      own_address = '0;
      for (int p = 0; p < PHYS; p++) begin
        phy_link[p] = 1'b0;
        phy_device[p] = DEVICE_NONE;
        phy_address[p] = '0;
      end
      repeat (4)
        @(posedge core_clk);
      @(negedge core_clk);
      rst_n = 1'b1;
      board.level_now = LEVEL_OPTIONAL;
      repeat (700)
        @(posedge core_clk);
      board.level_now = LEVEL_MANDATORY;
    endtask

    task capture_idle();
      while (!west.idle())
        @(posedge core_clk);
      repeat (200)
        @(posedge core_clk);
      if (board.mandatory_pending() > 0)
        board.fail($sformatf("%0d OPENs in capture mode without a decision", board.mandatory_pending()));
      board.drop_unanswered();
    endtask

    task capture_phys();
      for (int p = 0; p < PHYS; p++) begin
        if (p == 14)
          set_phy(p, 1'b1, DEVICE_EXPANDER, new_address());
        else if (p >= 8 || p == 2 || p == 5)
          set_phy(p, $urandom % 8 != 0, DEVICE_END, new_address());
      end
      while (!west.idle())
        @(posedge core_clk);
      repeat (40)
        @(posedge core_clk);
    endtask

    // OPENs at the full west rate, with phy changes among them when asked
    task capture_traffic(int count, bit changes);
      int phy;
      for (int k = 0; k < count && (changes || rst_n); k++) begin
        if (changes && k % 20 == 10) begin
          phy = 8 + int'($urandom % 16);
          case ($urandom % 4)
            0: set_phy(phy, 1'b1, DEVICE_END, new_address());
            1: set_phy(phy, 1'b0, DEVICE_END, phy_address[phy]);
            2: set_phy(phy, 1'b1, 3, new_address());
            default: set_phy(2, 1'b1, DEVICE_END, phy_address[phy]);
          endcase
        end
        send_open(pick_destination(), int'($urandom % PHYS), k % 4 == 0 ? int'($urandom % 3) : 0);
        while (west.open_backlog() > 2)
          @(posedge core_clk);
      end
      if (changes)
        capture_idle();
    endtask

    // lowest phy on a shared address, the own address and a phy event on a table-routing phy
    task capture_checks();
      logic [63:0] shared;
      shared = new_address();
      set_phy(2, 1'b0, DEVICE_END, new_address());
      set_phy(17, 1'b1, DEVICE_END, shared);
      set_phy(12, 1'b1, DEVICE_END, shared);
      set_phy(5, 1'b1, DEVICE_END, phy_address[20]);
      repeat (30)
        @(posedge core_clk);
      send_open(shared, 9);
      send_open(64'd0, 5);
      send_open(phy_address[20], 21);
      send_open({4'h5, 28'($urandom), $urandom}, 6);
      capture_idle();
      if (!board.last_code.exists(shared) || board.last_code[shared] != RESULT_DIRECT * 32 + 12)
        board.fail("OPEN in capture mode to the address on phys 12 and 17 not routed to phy 12");
      if (!board.last_code.exists(64'd0) || board.last_code[64'd0] != RESULT_DIRECT * 32 + OWN_TARGET)
        board.fail("OPEN in capture mode to the own address not routed to phy 31");
      if (!board.last_code.exists(phy_address[20]) || board.last_code[phy_address[20]] != RESULT_DIRECT * 32 + 5)
        board.fail("OPEN in capture mode to the address on phys 5 and 20 not routed to phy 5");
    endtask

    // ONE-BEAT BURSTS DURING A SWEEP, LOOKUPS WITH SPI READS AND INSERTS
    task run_stress();
      logic [31:0] count;
      power_up();
      configure(3000);
      standard_topology(6);
      stream_run = 1'b1;
      rewalk();
      check_routes();

      first.disconnect(4);
      first.disconnect(5);
      second.disconnect(4);
      walk_baseline(count);
      predict_walk();
      stream_run = 1'b0;
      sweep_seen = 1'b0;
      burst_run = 1'b1;
      send_broadcast(3);
      fork
        for (int k = 0; burst_run; k++) begin
          if (k % 16 == 15)
            send_open(pick_destination(), int'($urandom % PHYS));
          else
            west.push_urgent(raw_message({144'd0, 2'b00, 8'(k), 5'd1, 1'b0}, 1));
          while (west.urgent.size() > 2)
            @(posedge west_clk);
        end
        begin
          wait_walk(count, 600);
          burst_run = 1'b0;
        end
      join
      if (sweep_seen)
        note("one-beat burst over the walk, sweep seen in STATUS");
      else
        note("one-beat burst over the walk, sweep too short for a STATUS poll");
      check_routes();
      drain();
      expect_register(REG_MALFORMED_COUNT, 32'hFFFF_FFFF, 32'(board.malformed_sent), "MALFORMED_COUNT after the burst");

      // inserts under full-rate lookups and SPI reads
      note("inserts under full-rate lookups and SPI reads");
      for (int k = 0; k < 12; k++)
        first.connect(spare_phy(first), DEVICE_END, new_address());
      stream_run = 1'b1;
      background_run = 1'b1;
      fork
        background_reads();
        begin
          full_walk(600);
          background_run = 1'b0;
        end
      join
      check_routes();
      drain();
      probe_devices();
      check_counters();
    endtask


  endclass

  bench_control control;

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    west_phase_ns = ($urandom % 1000) / 100.0;
    board = new(period_ns);
    topo = new();
    tables = new();
    $display("test %s seed %0d core period %0.3f ns west phase %0.2f ns", test_name, seed, period_ns, west_phase_ns);
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(west_phase_ns);
        forever begin
          #5ns;
          if (!west_clock_stop || west_clk)
            west_clk = ~west_clk;
        end
      end
    join_none
    control = new();
    case (test_name)
      "workload":  control.run_workload();
      "discovery": control.run_discovery();
      "broadcast": control.run_broadcast();
      "resets":    control.run_resets();
      "registers": control.run_registers();
      "hash":      control.run_hash();
      "smp":       control.run_smp();
      "lookups":   control.run_lookups();
      "stress":    control.run_stress();
      "exchange":  control.run_exchange();
      "fill":      control.run_fill();
      "capture":   control.run_capture_power_up();
      default:     board.fail($sformatf("unknown test %s", test_name));
    endcase
    control.drain();
    $display("OPENs offered %0d, decisions %0d, worst latency %0.2f core cycles over %0d", board.offered,
             board.answered, board.worst_latency, board.latency_samples);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", board.errors);
    $finish;
  end

endmodule
