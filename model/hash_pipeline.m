const
  WAY_COUNT : 2;
  SET_COUNT : 2;
  ADDRESS_COUNT : 2;

  -- DESIGN CHOICES
  -- PENDING_HOLD keeps the pending record after its write until the next operation decides. The
  -- counterexample runs drop the record at the write or sample the fill status at the compare.
  PENDING_HOLD : true;
  FILL_GATE_AT_READ : true;

type
  way_id : 0..WAY_COUNT-1;
  set_id : 0..SET_COUNT-1;
  address_id : 0..ADDRESS_COUNT-1;
  port_id : 0..1;

  entry : record
    valid : boolean;
    address : address_id;
    port : port_id;
  end;

  ways : array [way_id] of entry;

  outcome : record
    hit : boolean;
    port : port_id;
  end;

  lookup : record
    valid : boolean;
    address : address_id;
    data : ways;                              -- read data, from S2 on
    gate : boolean;                           -- fill done at the read
    expected : outcome;                       -- ghost: table at the read
    result : outcome;                         -- S4 only
  end;

var
  -- MACROS
  table : array [way_id] of array [set_id] of entry;
  fill_set : 0..SET_COUNT;
  fill_started : boolean;
  fill_done : boolean;

  -- LOOKUP STAGES
  stage_0 : lookup;
  stage_1 : lookup;
  stage_2 : lookup;
  stage_3 : lookup;
  stage_4 : lookup;

  -- MAINTENANCE
  operation : enum {operation_idle, operation_request, operation_read, operation_capture, operation_decide,
                    operation_write, operation_done};
  operation_delete : boolean;
  operation_address : address_id;
  operation_port : port_id;
  operation_data : ways;
  access : enum {access_none, access_read, access_write};   -- port owner chosen a cycle ahead

  pending : record
    valid : boolean;
    way : way_id;
    set : set_id;
    value : entry;
  end;

  shadow : array [way_id] of array [set_id] of entry;   -- ghost: table with every operation read so far

-- INDEX AND TABLE RULES
-- Address 0 sits in set 0 of both ways, address 1 in set 0 of way 0 and set 1 of way 1, so the two
-- addresses collide in way 0 only.

function set_of(way : way_id; address : address_id) : set_id;
begin
  if way = 1 & address = 1 then return 1; else return 0; end;
end;

function search(data : ways; address : address_id) : outcome;
var result : outcome;
begin
  result.hit := false;
  undefine result.port;
  for way : way_id do
    if !result.hit & data[way].valid then
      if data[way].address = address then
        result.hit := true;
        result.port := data[way].port;
      end;
    end;
  end;
  return result;
end;

function read_ways(address : address_id) : ways;
var data : ways;
begin
  for way : way_id do
    data[way] := table[way][set_of(way, address)];
  end;
  return data;
end;

function shadow_outcome(address : address_id) : outcome;
var data : ways;
begin
  for way : way_id do
    data[way] := shadow[way][set_of(way, address)];
  end;
  return search(data, address);
end;

-- The way that an operation writes, or WAY_COUNT for no write.
function chosen_way(data : ways; delete : boolean; address : address_id; port : port_id) : 0..WAY_COUNT;
var chosen : 0..WAY_COUNT;
begin
  chosen := WAY_COUNT;
  for way : way_id do
    if chosen = WAY_COUNT & data[way].valid then
      if data[way].address = address & (!delete | data[way].port = port) then
        chosen := way;
      end;
    end;
  end;
  if !delete then
    for way : way_id do
      if chosen = WAY_COUNT & !data[way].valid then
        chosen := way;
      end;
    end;
  end;
  return chosen;
end;

function new_entry(delete : boolean; address : address_id; port : port_id) : entry;
var value : entry;
begin
  if delete then
    value.valid := false;
    undefine value.address;
    undefine value.port;
  else
    value.valid := true;
    value.address := address;
    value.port := port;
  end;
  return value;
end;

procedure clear_lookup(var stage : lookup);
begin
  undefine stage;
  stage.valid := false;
end;

-- INITIAL STATE
-- The macros power up with any contents, which the fill must clear before a lookup can hit.

ruleset first : 0..4; second : 0..4; third : 0..4; fourth : 0..4 do
  startstate
  var contents : array [0..3] of 0..4;
  begin
    contents[0] := first;
    contents[1] := second;
    contents[2] := third;
    contents[3] := fourth;
    for way : way_id do
      for set : set_id do
        if contents[way * SET_COUNT + set] = 4 then
          table[way][set].valid := false;
          undefine table[way][set].address;
          undefine table[way][set].port;
        else
          table[way][set].valid := true;
          table[way][set].address := contents[way * SET_COUNT + set] / 2;
          table[way][set].port := contents[way * SET_COUNT + set] % 2;
        end;
        shadow[way][set].valid := false;
        undefine shadow[way][set].address;
        undefine shadow[way][set].port;
      end;
    end;
    fill_set := 0;
    fill_started := false;
    fill_done := false;

    clear_lookup(stage_0);
    clear_lookup(stage_1);
    clear_lookup(stage_2);
    clear_lookup(stage_3);
    clear_lookup(stage_4);

    operation := operation_idle;
    undefine operation_delete;
    undefine operation_address;
    undefine operation_port;
    undefine operation_data;
    access := access_none;
    undefine pending;
    pending.valid := false;
  end;
end;

-- ONE CORE CYCLE
-- new_lookup is 0 for none, else 1 + address. new_operation is 0 for none, else 1 + 4 x delete +
-- 2 x address + port, and is offered only while discovery has no operation in the bank. The fill of
-- these two sets may begin late, as the last two sets of a full fill would, so that lookups can take
-- S1 before it and during it.

ruleset new_lookup : 0..ADDRESS_COUNT; new_operation : 0..8; start_fill : boolean do
  rule "cycle"
    (new_lookup = 0 | !stage_0.valid)
    & (!start_fill | !fill_started)
    & (new_operation = 0 | (operation = operation_idle & fill_done))
  ==>
  var port_taken : boolean;
  var port_free_next : boolean;
  var way : 0..WAY_COUNT;
  var data : ways;
  var compare_pending : boolean;
  begin
    -- macro port owners
    -- A maintenance access is chosen one cycle ahead, so it yields to the lookup now in S0.
    port_taken := stage_1.valid;
    port_free_next := !stage_0.valid;

    -- S4: merge and check
    -- An operation takes effect at its read, so a lookup must return the table as it stood at its own
    -- read, which the shadow table gives.
    if stage_4.valid then
      if stage_4.gate then
        assert stage_4.result = stage_4.expected "lookup differs from the table at its read";
      else
        assert !stage_4.result.hit "lookup hit before the fill ended";
      end;
    end;

    -- S3: tag compare with forward select
    stage_4 := stage_3;
    if stage_3.valid then
      data := stage_3.data;
      compare_pending := pending.valid;
      if compare_pending then
        if pending.set = set_of(pending.way, stage_3.address) then
          data[pending.way] := pending.value;
        end;
      end;
      if !FILL_GATE_AT_READ then
        stage_4.gate := fill_done;
      end;
      if stage_4.gate then
        stage_4.result := search(data, stage_3.address);
      else
        stage_4.result.hit := false;
        undefine stage_4.result.port;
      end;
      undefine stage_4.data;
    end;

    -- S2: read data captured
    stage_3 := stage_2;

    -- S1: way indexes to the macros, read at the end of the cycle
    -- While the fill holds the macros through the BIST port the read does not happen, and the table
    -- before this cycle's fill write is taken as the stale read data.
    stage_2 := stage_1;
    if stage_1.valid then
      stage_2.data := read_ways(stage_1.address);
      stage_2.gate := fill_done;
      if fill_done then
        stage_2.expected := shadow_outcome(stage_1.address);
      else
        stage_2.expected.hit := false;
        undefine stage_2.expected.port;
      end;
    end;

    -- S0: dispatch
    stage_1 := stage_0;
    clear_lookup(stage_0);
    if new_lookup != 0 then
      stage_0.valid := true;
      stage_0.address := new_lookup - 1;
    end;

    -- fill through the BIST port, one set per cycle
    if start_fill then
      fill_started := true;
    end;
    if fill_started & !fill_done then
      for way : way_id do
        table[way][fill_set].valid := false;
        undefine table[way][fill_set].address;
        undefine table[way][fill_set].port;
      end;
      fill_set := fill_set + 1;
      if fill_set = SET_COUNT then
        fill_done := true;
        undefine fill_set;
      end;
    end;

    -- maintenance access chosen in the last cycle
    if access != access_none then
      assert !port_taken "maintenance access in a lookup's S1";
    end;
    if access = access_read then
      operation_data := read_ways(operation_address);
      way := chosen_way(operation_data, operation_delete, operation_address, operation_port);
      if way != WAY_COUNT then
        shadow[way][set_of(way, operation_address)] := new_entry(operation_delete, operation_address, operation_port);
      end;
    end;
    if access = access_write then
      table[pending.way][pending.set] := pending.value;
      if !PENDING_HOLD then
        undefine pending;
        pending.valid := false;
      end;
    end;
    access := access_none;

    -- new request from discovery
    if new_operation != 0 then
      operation := operation_request;
      operation_delete := new_operation > 4;
      operation_address := ((new_operation - 1) / 2) % 2;
      operation_port := (new_operation - 1) % 2;
    end;

    -- read-modify-write, one at a time
    switch operation
    case operation_request:
      if port_free_next then
        access := access_read;
        operation := operation_read;
      end;
    case operation_read:
      operation := operation_capture;
    case operation_capture:
      operation := operation_decide;
    case operation_decide:
      way := chosen_way(operation_data, operation_delete, operation_address, operation_port);
      if way = WAY_COUNT then
        undefine pending;
        pending.valid := false;
        operation := operation_done;
      else
        pending.valid := true;
        pending.way := way;
        pending.set := set_of(way, operation_address);
        pending.value := new_entry(operation_delete, operation_address, operation_port);
        operation := operation_write;
      end;
    case operation_write:
      if port_free_next then
        access := access_write;
        operation := operation_done;
      end;
    case operation_done:
      operation := operation_idle;
    else
    end;
    if operation = operation_idle | operation = operation_done then
      undefine operation_data;
    end;
    if operation = operation_idle then
      undefine operation_delete;
      undefine operation_address;
      undefine operation_port;
    end;
  end;
end;

-- PROPERTIES

invariant "each address once in the table"
  fill_done -> forall address : address_id do
    forall first : way_id do forall second : way_id do
      (first < second & table[first][set_of(first, address)].valid & table[second][set_of(second, address)].valid)
      -> !(table[first][set_of(first, address)].address = address & table[second][set_of(second, address)].address = address)
    end end
  end;

invariant "table matches the operations once written"
  (fill_done & operation = operation_idle) -> table = shadow;

invariant "held pending record matches the table"
  (operation = operation_idle & pending.valid) -> table[pending.way][pending.set] = pending.value;
