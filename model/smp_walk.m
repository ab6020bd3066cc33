const
  SLOT_COUNT : 2;
  TIMEOUT : 1;                                -- ticks, so one tick is SMP_TIMEOUT
  RESEND_LIMIT : 1;
  ROUTE_INDEXES : 2;
  WAY_COUNT : 2;
  CHANGE_LIMIT : 2;
  EXTRA_BROADCAST_LIMIT : 1;
  ERROR_LIMIT : 1;
  FLIGHT_LIMIT : 4;

  -- DESIGN CHOICES
  -- Each is true in the design. The counterexample runs set one of them false.
  QUARANTINE_AFTER_TIMEOUT : true;
  RESTART_QUARANTINE_FROM_REQUEST : true;
  INSERT_WHEN_FOUND : true;
  RESEND_FAILED_RESULT : true;

type
  slot_id : scalarset(SLOT_COUNT);
  drive_id : scalarset(2);
  port_id : 0..1;
  -- Request 0 is REPORT GENERAL to the expander on wide port 0 and request 1 is DISCOVER of its phy,
  -- requests 2 and 3 do the same on wide port 1. Place 0 is the phy of the first expander and place 1
  -- that of the second.
  place_id : 0..1;
  request_id : 0..3;
  route_index : 0..ROUTE_INDEXES-1;
  way_id : 0..WAY_COUNT-1;
  age_count : 0..2*TIMEOUT;
  flight_id : scalarset(FLIGHT_LIMIT);

  attachment : record
    attached : boolean;
    drive : drive_id;
  end;

  reply : record
    failure : boolean;
    attached : boolean;
    drive : drive_id;
  end;

  response : record
    present : boolean;
    slot : slot_id;
    walk : boolean;
    chunk : 0..1;
    final_chunk : 0..1;
    content : reply;
    age : age_count;
    current : boolean;                        -- ghost: its slot has not been reissued since
  end;

var
  -- ATTACHED TOPOLOGY
  topology : array [place_id] of attachment;
  changes_left : 0..CHANGE_LIMIT;
  extra_broadcasts_left : 0..EXTRA_BROADCAST_LIMIT;
  errors_left : 0..ERROR_LIMIT;
  broadcasts_pending : 0..CHANGE_LIMIT+EXTRA_BROADCAST_LIMIT;
  changed_since_start : boolean;              -- ghost

  -- WALK
  phase : enum {walk_idle, walk_running, walk_sweeping};
  walk_bit : boolean;
  start_pending : boolean;
  requests : array [request_id] of record
    status : enum {request_blocked, request_ready, request_outstanding, request_answered, request_failed};
    resends : 0..RESEND_LIMIT;
  end;
  sweep_port : port_id;

  -- TABLES
  route : array [port_id] of array [route_index] of record
    valid : boolean;
    found : boolean;
    drive : drive_id;
  end;
  hash : array [way_id] of record
    valid : boolean;
    drive : drive_id;
    port : port_id;
  end;

  -- SLOTS AND NEIGHBOUR
  slots : array [slot_id] of record
    state : enum {slot_free, slot_busy, slot_quarantined};
    walk : boolean;
    request : request_id;
    chunk : 0..1;
    age : age_count;
  end;
  flight : array [flight_id] of response;

-- REQUEST MAP

function is_general(request : request_id) : boolean;
begin
  return request = 0 | request = 2;
end;

function port_of_request(request : request_id) : port_id;
begin
  if request <= 1 then return 0; else return 1; end;
end;

function place_of_request(request : request_id) : place_id;
begin
  if request = 1 then return 0; else return 1; end;
end;

function port_of_place(place : place_id) : port_id;
begin
  if place = 1 then return 1; else return 0; end;
end;

procedure remove_response(index : flight_id);
begin
  undefine flight[index];
  flight[index].present := false;
end;

-- HASH OPERATIONS

procedure hash_insert(drive : drive_id; port : port_id);
var done : boolean;
begin
  done := false;
  for way : way_id do
    if hash[way].valid then
      if hash[way].drive = drive then
        hash[way].port := port;
        done := true;
      end;
    end;
  end;
  for way : way_id do
    if !done & !hash[way].valid then
      hash[way].valid := true;
      hash[way].drive := drive;
      hash[way].port := port;
      done := true;
    end;
  end;
  assert done "hash insert refused";
end;

procedure hash_delete(drive : drive_id; port : port_id);
begin
  for way : way_id do
    if hash[way].valid then
      if hash[way].drive = drive & hash[way].port = port then
        hash[way].valid := false;
        undefine hash[way].drive;
        undefine hash[way].port;
      end;
    end;
  end;
end;

-- RECORDING A DEVICE

procedure record_drive(drive : drive_id; port : port_id);
var found : boolean;
var written : boolean;
begin
  found := false;
  for index : route_index do
    if route[port][index].valid then
      if route[port][index].drive = drive then
        route[port][index].found := true;
        found := true;
      end;
    end;
  end;

  if found then
    if INSERT_WHEN_FOUND then
      hash_insert(drive, port);
    end;
  else
    written := false;
    for index : route_index do
      if !written & !route[port][index].valid then
        route[port][index].valid := true;
        route[port][index].found := true;
        route[port][index].drive := drive;
        written := true;
      end;
    end;
    assert written "route table full";
    hash_insert(drive, port);
  end;
end;

-- WALK CONTROL

procedure start_walk();
begin
  walk_bit := !walk_bit;
  changed_since_start := false;
  start_pending := false;
  for slot : slot_id do
    if slots[slot].state = slot_busy then
      slots[slot].state := slot_quarantined;
      undefine slots[slot].walk;
      undefine slots[slot].request;
      undefine slots[slot].chunk;
      if !RESTART_QUARANTINE_FROM_REQUEST then
        slots[slot].age := TIMEOUT;
      end;
    end;
  end;
  for request : request_id do
    if is_general(request) then
      requests[request].status := request_ready;
    else
      requests[request].status := request_blocked;
    end;
    requests[request].resends := 0;
  end;
  for port : port_id do
    for index : route_index do
      route[port][index].found := false;
    end;
  end;
  phase := walk_running;
end;

procedure check_walk_end();
var open : boolean;
var failed : boolean;
begin
  open := false;
  failed := false;
  for request : request_id do
    switch requests[request].status
    case request_blocked, request_ready, request_outstanding:
      open := true;
    case request_failed:
      failed := true;
    else
    end;
  end;
  if !open then
    if failed then
      phase := walk_idle;
    else
      phase := walk_sweeping;
      sweep_port := 0;
    end;
  end;
end;

procedure free_slot(slot : slot_id);
begin
  slots[slot].state := slot_free;
  undefine slots[slot].walk;
  undefine slots[slot].request;
  undefine slots[slot].chunk;
  undefine slots[slot].age;
end;

procedure resend_or_fail(request : request_id);
begin
  if requests[request].resends < RESEND_LIMIT then
    requests[request].resends := requests[request].resends + 1;
    requests[request].status := request_ready;
  else
    requests[request].status := request_failed;

    -- DISCOVERs behind a failed REPORT GENERAL are never sent, and must not hold the walk open
    if is_general(request) then
      for other : request_id do
        if port_of_request(other) = port_of_request(request) & !is_general(other) then
          requests[other].status := request_answered;
        end;
      end;
    end;
    check_walk_end();
  end;
end;

procedure complete_request(slot : slot_id; content : reply);
var request : request_id;
begin
  request := slots[slot].request;
  free_slot(slot);
  if content.failure & RESEND_FAILED_RESULT then
    resend_or_fail(request);
    return;
  end;

  requests[request].status := request_answered;
  if is_general(request) then
    for other : request_id do
      if port_of_request(other) = port_of_request(request) & !is_general(other) then
        if content.failure then
          requests[other].status := request_answered;
        else
          requests[other].status := request_ready;
        end;
      end;
    end;
  elsif !content.failure & content.attached then
    record_drive(content.drive, port_of_request(request));
  end;
  check_walk_end();
end;

-- DATA CHECK AFTER A SWEEP

procedure check_tables();
var expected : boolean;
var held : 0..2;
begin
  for port : port_id do
    for drive : drive_id do
      expected := false;
      for place : place_id do
        if topology[place].attached & port_of_place(place) = port then
          if topology[place].drive = drive then
            expected := true;
          end;
        end;
      end;

      held := 0;
      for index : route_index do
        if route[port][index].valid then
          if route[port][index].drive = drive then
            held := held + 1;
          end;
        end;
      end;
      assert (expected & held = 1) | (!expected & held = 0) "route table differs from the topology";

      held := 0;
      for way : way_id do
        if hash[way].valid then
          if hash[way].drive = drive & hash[way].port = port then
            held := held + 1;
          end;
        end;
      end;
      assert (expected & held = 1) | (!expected & held = 0) "hash differs from the topology";
    end;
  end;
end;

-- INITIAL STATE
-- Tables are empty after the fill, one drive sits on the expander of wide port 0, and the walk that
-- follows the fill is under way.

startstate
begin
  for place : place_id do
    topology[place].attached := false;
    undefine topology[place].drive;
  end;
  for drive : drive_id do
    if !topology[0].attached then
      topology[0].attached := true;
      topology[0].drive := drive;
    end;
  end;
  changes_left := CHANGE_LIMIT;
  extra_broadcasts_left := EXTRA_BROADCAST_LIMIT;
  errors_left := ERROR_LIMIT;
  broadcasts_pending := 0;

  for port : port_id do
    for index : route_index do
      route[port][index].valid := false;
      route[port][index].found := false;
      undefine route[port][index].drive;
    end;
  end;
  for way : way_id do
    hash[way].valid := false;
    undefine hash[way].drive;
    undefine hash[way].port;
  end;
  for slot : slot_id do
    slots[slot].state := slot_free;
    undefine slots[slot].walk;
    undefine slots[slot].request;
    undefine slots[slot].chunk;
    undefine slots[slot].age;
  end;
  for index : flight_id do
    undefine flight[index];
    flight[index].present := false;
  end;
  undefine sweep_port;

  walk_bit := false;
  start_walk();
end;

-- ENVIRONMENT

ruleset place : place_id; drive : drive_id do
  rule "attach or move a drive"
    changes_left > 0 & !(topology[place].attached & topology[place].drive = drive)
  ==>
  begin
    for other : place_id do
      if topology[other].attached then
        if topology[other].drive = drive then
          topology[other].attached := false;
          undefine topology[other].drive;
        end;
      end;
    end;
    topology[place].attached := true;
    topology[place].drive := drive;
    changes_left := changes_left - 1;
    broadcasts_pending := broadcasts_pending + 1;
    changed_since_start := true;
  end;
end;

ruleset place : place_id do
  rule "remove a drive"
    changes_left > 0 & topology[place].attached
  ==>
  begin
    topology[place].attached := false;
    undefine topology[place].drive;
    changes_left := changes_left - 1;
    broadcasts_pending := broadcasts_pending + 1;
    changed_since_start := true;
  end;
end;

rule "BROADCAST with no change"
  extra_broadcasts_left > 0
==>
begin
  extra_broadcasts_left := extra_broadcasts_left - 1;
  broadcasts_pending := broadcasts_pending + 1;
end;

rule "BROADCAST arrives"
  broadcasts_pending > 0
==>
begin
  broadcasts_pending := broadcasts_pending - 1;
  if phase = walk_sweeping then
    start_pending := true;
  else
    start_walk();
  end;
end;

-- WALK STEPS

ruleset slot : slot_id; failure : boolean do
  rule "send request"
    phase = walk_running & slots[slot].state = slot_free
    & exists request : request_id do requests[request].status = request_ready end
    & (!failure | errors_left > 0)
  ==>
  var request : request_id;
  var message : response;
  var place : place_id;
  var chosen : boolean;
  var added : boolean;
  begin
    -- lowest ready request first
    chosen := false;
    for candidate : request_id do
      if !chosen & requests[candidate].status = request_ready then
        request := candidate;
        chosen := true;
      end;
    end;

    requests[request].status := request_outstanding;
    slots[slot].state := slot_busy;
    slots[slot].walk := walk_bit;
    slots[slot].request := request;
    slots[slot].chunk := 0;
    slots[slot].age := 0;

    for index : flight_id do
      if flight[index].present & flight[index].slot = slot then
        flight[index].current := false;
      end;
    end;

    -- neighbour answer from the topology of the moment
    message.slot := slot;
    message.walk := walk_bit;
    message.chunk := 0;
    message.age := 0;
    message.current := true;
    message.content.failure := failure;
    message.content.attached := false;
    undefine message.content.drive;
    if failure then
      errors_left := errors_left - 1;
      message.final_chunk := 0;
    elsif is_general(request) then
      message.final_chunk := 0;
    else
      message.final_chunk := 1;
      place := place_of_request(request);
      if topology[place].attached then
        message.content.attached := true;
        message.content.drive := topology[place].drive;
      end;
    end;
    message.present := true;
    added := false;
    for index : flight_id do
      if !added & !flight[index].present then
        flight[index] := message;
        added := true;
      end;
    end;
    assert added "neighbour holds too many responses";
  end;
end;

ruleset index : flight_id do
  rule "response chunk arrives"
    flight[index].present
  ==>
  var slot : slot_id;
  var final : boolean;
  var content : reply;
  begin
    slot := flight[index].slot;
    final := flight[index].chunk = flight[index].final_chunk;
    content := flight[index].content;

    if slots[slot].state = slot_busy & slots[slot].walk = flight[index].walk then
      assert flight[index].current "response taken by a later request in its slot";
      assert slots[slot].chunk = flight[index].chunk "response chunk out of order";
      if final then
        complete_request(slot, content);
      else
        slots[slot].chunk := slots[slot].chunk + 1;
      end;
    elsif slots[slot].state = slot_quarantined & final then
      assert flight[index].current "quarantined slot freed by an older request";
      free_slot(slot);
    end;

    if final then
      remove_response(index);
    else
      flight[index].chunk := flight[index].chunk + 1;
    end;
  end;

  rule "response lost"
    flight[index].present
  ==>
  begin
    remove_response(index);
  end;
end;

-- Every timer moves together, and a slot times out or leaves quarantine in the tick that reaches its
-- limit. A response that the neighbour has not finished when its age reaches twice the timeout is lost,
-- since the neighbour gives no final chunk after that.
rule "tick"
  exists slot : slot_id do slots[slot].state != slot_free end
  | exists index : flight_id do flight[index].present end
==>
var request : request_id;
begin
  for slot : slot_id do
    if slots[slot].state != slot_free then
      slots[slot].age := slots[slot].age + 1;
    end;

    if slots[slot].state = slot_busy & slots[slot].age = TIMEOUT then
      request := slots[slot].request;
      if QUARANTINE_AFTER_TIMEOUT then
        slots[slot].state := slot_quarantined;
        undefine slots[slot].walk;
        undefine slots[slot].request;
        undefine slots[slot].chunk;
      else
        free_slot(slot);
      end;
      resend_or_fail(request);
    elsif slots[slot].state = slot_quarantined & slots[slot].age = 2 * TIMEOUT then
      free_slot(slot);
    end;
  end;

  for index : flight_id do
    if flight[index].present then
      flight[index].age := flight[index].age + 1;
      if flight[index].age = 2 * TIMEOUT then
        remove_response(index);
      end;
    end;
  end;
end;

rule "sweep one wide port"
  phase = walk_sweeping
==>
begin
  for index : route_index do
    if route[sweep_port][index].valid & !route[sweep_port][index].found then
      hash_delete(route[sweep_port][index].drive, sweep_port);
      route[sweep_port][index].valid := false;
      undefine route[sweep_port][index].drive;
    end;
  end;

  if sweep_port = 0 then
    sweep_port := 1;
  else
    if !changed_since_start then
      check_tables();
    end;
    undefine sweep_port;
    if start_pending then
      start_walk();
    else
      phase := walk_idle;
    end;
  end;
end;

rule "settled"
  phase = walk_idle & broadcasts_pending = 0 & changes_left = 0 & extra_broadcasts_left = 0
  & !(exists slot : slot_id do slots[slot].state != slot_free end)
  & !(exists index : flight_id do flight[index].present end)
==>
begin
end;

-- PROPERTIES

invariant "each address once in a route table"
  forall port : port_id do forall first : route_index do forall second : route_index do
    (first != second & route[port][first].valid & route[port][second].valid)
    -> route[port][first].drive != route[port][second].drive
  end end end;

invariant "each address once in the hash"
  forall first : way_id do forall second : way_id do
    (first != second & hash[first].valid & hash[second].valid) -> hash[first].drive != hash[second].drive
  end end;

invariant "hash entry backed by its route table"
  forall way : way_id do
    hash[way].valid -> exists index : route_index do
      route[hash[way].port][index].valid & route[hash[way].port][index].drive = hash[way].drive
    end
  end;
