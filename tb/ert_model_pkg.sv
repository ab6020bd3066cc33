package ert_model_pkg;

  localparam int PHYS = 24;
  localparam int WAYS = 4;
  localparam int SETS = 512;
  localparam int ROUTE_INDEXES = 256;
  localparam int OWN_TARGET = 31;

  localparam int RESULT_DIRECT = 0;
  localparam int RESULT_TABLE = 1;
  localparam int RESULT_SUBTRACTIVE = 2;
  localparam int RESULT_REJECT = 3;

  localparam int DEVICE_NONE = 0;
  localparam int DEVICE_END = 1;
  localparam int DEVICE_EXPANDER = 2;

  // response behaviour of one request key
  localparam int ANSWER_NORMAL = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_SHORT = 2;
  localparam int ANSWER_LONG = 3;
  localparam int ANSWER_STALE_FIRST = 4;
  localparam int ANSWER_VACANT = 5;          // DISCOVER result PHY VACANT with the attached fields filled in
  localparam int ANSWER_VACANT_SHORT = 6;    // PHY VACANT in four bytes
  localparam int ANSWER_ABSENT = 7;          // DISCOVER result PHY DOES NOT EXIST with the attached fields filled in
  localparam int ANSWER_ABSENT_SHORT = 8;    // PHY DOES NOT EXIST in four bytes

  // SMP function results, SAS-2
  localparam logic [7:0] FUNCTION_ACCEPTED = 8'h00;
  localparam logic [7:0] FUNCTION_FAILED = 8'h02;
  localparam logic [7:0] PHY_DOES_NOT_EXIST = 8'h10;
  localparam logic [7:0] INDEX_DOES_NOT_EXIST = 8'h11;
  localparam logic [7:0] PHY_VACANT = 8'h16;

  localparam int EXPANDER_LIST_SIZE = 256;

  // DISCOVER RESULTS
  function automatic logic [7:0] discover_result(int mode);
    case (mode)
      ANSWER_ERROR:                       return INDEX_DOES_NOT_EXIST;
      ANSWER_VACANT, ANSWER_VACANT_SHORT: return PHY_VACANT;
      ANSWER_ABSENT, ANSWER_ABSENT_SHORT: return PHY_DOES_NOT_EXIST;
      default:                            return FUNCTION_ACCEPTED;
    endcase
  endfunction

  // Both say that the phy has nothing the requester can reach. Any other non-zero result is no answer.
  function automatic bit nothing_attached(logic [7:0] result);
    return result == PHY_DOES_NOT_EXIST || result == PHY_VACANT;
  endfunction

  // HASH INDEX
  function automatic logic [59:0] rotate_left_60(logic [59:0] value, int amount);
    logic [119:0] doubled;
    int shift;
    doubled = {value, value};
    shift = amount % 60;
    return doubled[60 - shift +: 60];
  endfunction

  function automatic logic [8:0] way_index(logic [59:0] address, int way);
    logic [59:0] r;
    r = rotate_left_60(address, 13 * way);
    return r[8:0] ^ r[17:9] ^ r[26:18] ^ r[35:27] ^ r[44:36] ^ r[53:45] ^ {3'b000, r[59:54]};
  endfunction

  function automatic logic [35:0] all_indexes(logic [59:0] address);
    return {way_index(address, 3), way_index(address, 2), way_index(address, 1), way_index(address, 0)};
  endfunction

  // Basis of the addresses that leave all four way indexes unchanged, by elimination over GF(2).
  function automatic void index_kernel(ref logic [59:0] basis[$]);
    logic [35:0] pivot_image [36];
    logic [59:0] pivot_combination [36];
    bit          pivot_used [36];
    logic [35:0] image;
    logic [59:0] combination;
    bit          stored;
    basis.delete();
    for (int b = 0; b < 36; b++) begin
      pivot_image[b] = '0;
      pivot_combination[b] = '0;
      pivot_used[b] = 1'b0;
    end
    for (int j = 0; j < 60; j++) begin
      combination = 60'd1 << j;
      image = all_indexes(combination);
      stored = 1'b0;
      for (int b = 35; b >= 0; b--) begin
        if (!stored && image[b]) begin
          if (pivot_used[b]) begin
            image = image ^ pivot_image[b];
            combination = combination ^ pivot_combination[b];
          end else begin
            pivot_used[b] = 1'b1;
            pivot_image[b] = image;
            pivot_combination[b] = combination;
            stored = 1'b1;
          end
        end
      end
      if (!stored)
        basis.push_back(combination);
    end
  endfunction

  // HASH TABLE
  class hash_model;
    logic [63:0] entry [WAYS][SETS];
    int          refused;

    function new();
      clear();
      refused = 0;
    endfunction

    function void clear();
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < SETS; i++)
          entry[w][i] = '0;
    endfunction

    function int holder(logic [59:0] address);
      logic [63:0] word;
      for (int w = 0; w < WAYS; w++) begin
        word = entry[w][way_index(address, w)];
        if (word[63] && word[59:0] == address)
          return w;
      end
      return -1;
    endfunction

    function int port_of(logic [59:0] address);
      int w;
      w = holder(address);
      if (w < 0)
        return -1;
      return int'(entry[w][way_index(address, w)][62:60]);
    endfunction

    function int insert(logic [59:0] address, int port);
      int w;
      logic [8:0] index;
      w = holder(address);
      if (w >= 0) begin
        index = way_index(address, w);
        entry[w][index][62:60] = 3'(port);
        return w;
      end
      for (w = 0; w < WAYS; w++) begin
        index = way_index(address, w);
        if (!entry[w][index][63]) begin
          entry[w][index] = {1'b1, 3'(port), address};
          return w;
        end
      end
      refused++;
      return -1;
    endfunction

    function void remove(logic [59:0] address, int port);
      logic [8:0] index;
      for (int w = 0; w < WAYS; w++) begin
        index = way_index(address, w);
        if (entry[w][index][63] && entry[w][index][59:0] == address && entry[w][index][62:60] == 3'(port)) begin
          entry[w][index] = '0;
          return;
        end
      end
    endfunction

    // every valid entry as address to port
    function void contents(ref int map[logic [59:0]]);
      map.delete();
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < SETS; i++)
          if (entry[w][i][63])
            map[entry[w][i][59:0]] = int'(entry[w][i][62:60]);
    endfunction
  endclass

  // ROUTE TABLE OF ONE WIDE PORT
  class route_table;
    logic [59:0] address [ROUTE_INDEXES];
    bit          valid [ROUTE_INDEXES];
    bit          found [ROUTE_INDEXES];
    bit          fresh [ROUTE_INDEXES];   // placed by the model, not yet read back

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < ROUTE_INDEXES; i++) begin
        address[i] = '0;
        valid[i] = 1'b0;
        found[i] = 1'b0;
        fresh[i] = 1'b0;
      end
    endfunction

    function int position(logic [59:0] device);
      for (int i = 0; i < ROUTE_INDEXES; i++)
        if (valid[i] && address[i] == device)
          return i;
      return -1;
    endfunction

    function void copy(route_table other);
      address = other.address;
      valid = other.valid;
      found = other.found;
      fresh = other.fresh;
    endfunction

    // Indexes written by the model stay marked until a read of the chip's table confirms them.
    function void begin_walk();
      for (int i = 0; i < ROUTE_INDEXES; i++)
        found[i] = 1'b0;
    endfunction

    // Returns 1 when the device is recorded. A device already in the table is inserted in the hash
    // again, so that the hash follows a device that moved back to this port before a sweep.
    function bit record(logic [59:0] device);
      int i;
      i = position(device);
      if (i >= 0) begin
        found[i] = 1'b1;
        return 1'b1;
      end
      for (i = 0; i < ROUTE_INDEXES; i++)
        if (!valid[i]) begin
          address[i] = device;
          valid[i] = 1'b1;
          found[i] = 1'b1;
          fresh[i] = 1'b1;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function void sweep(ref logic [59:0] removed[$]);
      removed.delete();
      for (int i = 0; i < ROUTE_INDEXES; i++)
        if (valid[i] && !found[i]) begin
          removed.push_back(address[i]);
          valid[i] = 1'b0;
        end
    endfunction

    function int highest();
      for (int i = ROUTE_INDEXES - 1; i >= 0; i--)
        if (valid[i])
          return i;
      return -1;
    endfunction
  endclass

  // TOPOLOGY BEHIND THE TABLE-ROUTING PHYS
  class expander_node;
    logic [63:0] address;
    int          phy_count;
    int          device_type [];
    int          link_rate [];
    logic [63:0] attached [];

    function new(logic [63:0] address, int phy_count);
      this.address = address;
      this.phy_count = phy_count;
      device_type = new[phy_count];
      link_rate = new[phy_count];
      attached = new[phy_count];
      for (int p = 0; p < phy_count; p++) begin
        device_type[p] = DEVICE_NONE;
        link_rate[p] = 0;
        attached[p] = '0;
      end
    endfunction

    function void connect(int phy, int kind, logic [63:0] device, int rate = 10);
      device_type[phy] = kind;
      link_rate[phy] = rate;
      attached[phy] = device;
    endfunction

    function void disconnect(int phy);
      device_type[phy] = DEVICE_NONE;
      link_rate[phy] = 1;
      attached[phy] = '0;
    endfunction
  endclass

  function automatic logic [71:0] request_key(logic [63:0] target, bit discover, int phy);
    return {target, discover, 7'(phy)};
  endfunction

  class topology;
    expander_node nodes [$];
    int           answer_mode [logic [71:0]];
    int           withheld [logic [71:0]];    // requests of this key left unanswered
    int           late [logic [71:0]];        // of those, answered after the timer
    int           errors [logic [71:0]];      // sends after the withheld ones that get a failed result
    int           seen [logic [71:0]];
    int           reached [logic [63:0]];  // wide port of each expander walked
    int           list_refused;            // expanders that found the expander list full
    bit           list_full_choice [logic [63:0]];    // expanders that the chip left out of a full list
    int           route_refused;           // devices that found no free route index
    bit           route_full_choice [logic [63:0]];   // devices that the chip left out of a full route table

    function expander_node find(logic [63:0] address);
      foreach (nodes[i])
        if (nodes[i].address == address)
          return nodes[i];
      return null;
    endfunction

    function expander_node add(logic [63:0] address, int phy_count);
      expander_node node;
      node = new(address, phy_count);
      nodes.push_back(node);
      return node;
    endfunction

    function int mode_of(logic [71:0] key);
      if (answer_mode.exists(key))
        return answer_mode[key];
      return ANSWER_NORMAL;
    endfunction

    // Sends of this key that count as no answer, whether left unanswered or failed.
    function int failed_sends(logic [71:0] key);
      int count;
      if (mode_of(key) == ANSWER_ERROR)
        return 3;
      count = 0;
      if (withheld.exists(key))
        count += withheld[key];
      if (errors.exists(key))
        count += errors[key];
      return count;
    endfunction

    // a first send and two resends
    function bit never_answered(logic [71:0] key);
      return failed_sends(key) >= 3;
    endfunction

    // Which expanders find the list full follows the order in which the chip takes the answers. The
    // model takes them breadth first, unless a case names the ones that the chip left out.
    function bit finds_list_full(int listed_count, logic [63:0] device);
      if (list_full_choice.size() > 0)
        return list_full_choice.exists(device);
      return listed_count >= EXPANDER_LIST_SIZE;
    endfunction

    // As with the list, the chip's choice decides once a case has read it back.
    function bit finds_route_full(logic [63:0] device);
      if (route_full_choice.size() > 0)
        return route_full_choice.exists(device);
      return 1'b0;
    endfunction

    // Devices that a walk records, as {port, address bits 59:0}, and whether it completes. The
    // walk runs on copies of the route tables, because a device that finds no free index is not
    // recorded, and such an expander is not walked. Which devices find a table full follows the
    // order of the answers, and the model takes them breadth first.
    function void walk(logic [63:0] own_address, bit port_attached [2], logic [63:0] port_expander [2],
                       route_table route [2], ref logic [60:0] devices[$], output bit complete);
      logic [63:0] listed [$];
      int          listed_port [$];
      route_table  trial [2];
      expander_node node;
      logic [63:0] device;
      bit          known;
      int          kind;
      int          position;
      devices.delete();
      complete = 1'b1;
      list_refused = 0;
      route_refused = 0;
      for (int w = 0; w < 2; w++) begin
        trial[w] = new();
        trial[w].copy(route[w]);
        trial[w].begin_walk();
      end
      for (int w = 0; w < 2; w++)
        if (port_attached[w]) begin
          known = 1'b0;
          foreach (listed[i])
            if (listed[i] == port_expander[w])
              known = 1'b1;
          if (!known) begin
            listed.push_back(port_expander[w]);
            listed_port.push_back(w);
          end
        end
      position = 0;
      reached.delete();
      while (position < listed.size()) begin
        reached[listed[position]] = listed_port[position];
        node = find(listed[position]);
        // An expander that the neighbour does not know answers every send with a failed result.
        if (node == null || never_answered(request_key(listed[position], 1'b0, 0)))
          complete = 1'b0;
        else begin
          for (int p = 0; p < node.phy_count; p++) begin
            if (never_answered(request_key(node.address, 1'b1, p))) begin
              complete = 1'b0;
              continue;
            end
            if (nothing_attached(discover_result(mode_of(request_key(node.address, 1'b1, p)))))
              continue;
            kind = node.device_type[p];
            device = node.attached[p];
            // a short DISCOVER response ends after byte 25, so bytes 26 to 31 of the address read as 0
            if (mode_of(request_key(node.address, 1'b1, p)) == ANSWER_SHORT)
              device[47:0] = '0;
            if (node.link_rate[p] < 8 || kind < 1)
              continue;
            if (device == own_address || device[63:60] != 4'h5)
              continue;
            known = 1'b0;
            foreach (listed[i])
              if (listed[i] == device)
                known = 1'b1;
            if (known)
              continue;
            if (kind == DEVICE_EXPANDER && finds_list_full(listed.size(), device)) begin
              list_refused++;
              continue;
            end
            if (finds_route_full(device) || !trial[listed_port[position]].record(device[59:0])) begin
              route_refused++;
              continue;
            end
            known = 1'b0;
            foreach (devices[i])
              if (devices[i] == {1'(listed_port[position]), device[59:0]})
                known = 1'b1;
            if (!known)
              devices.push_back({1'(listed_port[position]), device[59:0]});
            if (kind == DEVICE_EXPANDER) begin
              listed.push_back(device);
              listed_port.push_back(listed_port[position]);
            end
          end
        end
        position++;
      end
    endfunction
  endclass

  // TABLES AS THE WALK LEAVES THEM
  class table_model;
    hash_model  hash;
    route_table route [2];

    function new();
      hash = new();
      route[0] = new();
      route[1] = new();
    endfunction

    function void clear();
      hash.clear();
      route[0].clear();
      route[1].clear();
    endfunction

    function void apply_walk(logic [60:0] devices[$], bit complete);
      logic [59:0] removed [$];
      int          port;
      route[0].begin_walk();
      route[1].begin_walk();
      foreach (devices[i]) begin
        port = int'(devices[i][60]);
        if (route[port].record(devices[i][59:0]))
          void'(hash.insert(devices[i][59:0], port));
      end
      if (!complete)
        return;
      for (int w = 0; w < 2; w++) begin
        route[w].sweep(removed);
        foreach (removed[i])
          hash.remove(removed[i], w);
      end
    endfunction
  endclass

  // LOOKUP
  function automatic int lookup_code(logic [63:0] destination, int source, logic [63:0] own_address,
                                     bit subtractive_enable, int subtractive_phy,
                                     bit attached [PHYS], logic [63:0] attached_address [PHYS],
                                     int table_port);
    if (destination == own_address)
      return RESULT_DIRECT * 32 + OWN_TARGET;
    for (int p = 0; p < PHYS; p++)
      if (attached[p] && attached_address[p] == destination)
        return RESULT_DIRECT * 32 + p;
    if (destination[63:60] == 4'h5 && table_port >= 0)
      return RESULT_TABLE * 32 + table_port;
    if (subtractive_enable && source != subtractive_phy)
      return RESULT_SUBTRACTIVE * 32 + subtractive_phy;
    return RESULT_REJECT * 32;
  endfunction

endpackage
