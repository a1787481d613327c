-- SIZES
const
  LANES: 2;
  BANKS: 2;
  WINDOW: 3;
  IMAGE_IDS: 4;           -- image numbers wrap at this
  MAX_COORDS: 2;          -- coordinates per image, from zero
  CORNER_SETS: 3;         -- nonempty bank sets, 2^BANKS - 1
  DEPTH: 2;               -- messages a channel holds

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..WINDOW-1;
  age_t: 0..WINDOW-1;
  image_t: 0..IMAGE_IDS-1;
  half_t: 0..1;
  pixel_t: 0..IMAGE_IDS;  -- image that wrote a bank word, IMAGE_IDS if none
  banks_t: array[bank_t] of boolean;
  pixels_t: array[bank_t] of pixel_t;

  kind_t: enum { FREE_HALF, ANNOUNCE, LOADED, READY, COORD, END_MARK, DATA, RESULT, RELEASE };

  message_t: record
    kind: kind_t;
    image: image_t;
    half: half_t;
    bank: bank_t;
    last: boolean;
    corners: banks_t;
    slot: slot_t;
    pixel: pixel_t;
    pixels: pixels_t;
  end;

  channel_t: record
    used: 0..DEPTH;
    messages: array[0..DEPTH-1] of message_t;
  end;

  entry_state_t: enum { FREE, WAITING, DISPATCHED, DONE };

  entry_t: record
    state: entry_state_t;
    marker: boolean;
    image: image_t;
    corners: banks_t;
  end;

  lane_state_t: record
    busy: boolean;
    current: slot_t;
    remaining: banks_t;
    full: boolean;
    next: slot_t;
    capturing: boolean;
    capture_slot: slot_t;
    captured: banks_t;
    pixels: pixels_t;
  end;

  half_state_t: record
    loaded: boolean;
    image: image_t;
  end;

-- STATE
var
  -- channels, named by sender and receiver
  half_to_loader: channel_t;
  loader_to_arbiter: channel_t;
  arbiter_to_half: channel_t;
  half_to_input: channel_t;
  input_to_window: channel_t;
  bank_to_lane: array[lane_t] of channel_t;
  lane_to_window: array[lane_t] of channel_t;
  window_to_half: channel_t;

  -- loader
  load_image: image_t;
  issued: banks_t;
  writable: array[half_t] of boolean;

  -- half table and banks
  halves: array[half_t] of half_state_t;
  memory: array[bank_t] of array[half_t] of pixel_t;

  -- coordinate input
  input_image: image_t;
  input_count: 0..MAX_COORDS;
  ready: array[half_t] of boolean;

  -- window and lanes
  window: array[slot_t] of entry_t;
  head: slot_t;
  count: 0..WINDOW;
  allocate_image: image_t;
  lanes: array[lane_t] of lane_state_t;

-- HELPERS
function age(slot: slot_t): age_t;
begin
  return (slot + WINDOW - head) % WINDOW;
end;

function half_of(image: image_t): half_t;
begin
  return image % 2;
end;

function following(image: image_t): image_t;
begin
  return (image + 1) % IMAGE_IDS;
end;

function none(banks: banks_t): boolean;
begin
  return forall b: bank_t do !banks[b] end;
end;

function corner_set(kind: 1..CORNER_SETS): banks_t;
var banks: banks_t; rest: 0..CORNER_SETS;
begin
  rest := kind;
  for b: bank_t do
    banks[b] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return banks;
end;

function has_room(channel: channel_t): boolean;
begin
  return channel.used < DEPTH;
end;

procedure send(var channel: channel_t; message: message_t);
begin
  assert "a channel overflows" channel.used < DEPTH;
  channel.messages[channel.used] := message;
  channel.used := channel.used + 1;
end;

procedure drop(var channel: channel_t);
begin
  for i := 0 to DEPTH-1 do
    if i + 1 < DEPTH then
      channel.messages[i] := channel.messages[i+1];
    end;
  end;
  undefine channel.messages[DEPTH-1];
  channel.used := channel.used - 1;
end;

procedure clear_channel(var channel: channel_t);
begin
  undefine channel;
  channel.used := 0;
end;

-- ghost: image n is still somewhere between allocation and retirement
function image_in_flight(image: image_t): boolean;
begin
  return
    (exists s: slot_t do window[s].state != FREE & !window[s].marker & window[s].image = image end) |
    (exists l: lane_t do
       (lanes[l].capturing & window[lanes[l].capture_slot].image = image) |
       (exists i: 0..DEPTH-1 do
          i < bank_to_lane[l].used & window[bank_to_lane[l].messages[i].slot].image = image end) |
       (exists i: 0..DEPTH-1 do
          i < lane_to_window[l].used & window[lane_to_window[l].messages[i].slot].image = image end)
     end);
end;

-- LOADER
ruleset b: bank_t do
  rule "loader announces a write"
    writable[half_of(load_image)] & !issued[b] & has_room(loader_to_arbiter)
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := ANNOUNCE;
    message.image := load_image;
    message.bank := b;
    issued[b] := true;
    message.last := forall c: bank_t do issued[c] end;
    send(loader_to_arbiter, message);
    if message.last then
      writable[half_of(load_image)] := false;
      load_image := following(load_image);
      for c: bank_t do issued[c] := false; end;
    end;
  end;
end;

rule "loader receives"
  half_to_loader.used > 0
==>
var message: message_t;
begin
  message := half_to_loader.messages[0];
  drop(half_to_loader);
  if message.kind = FREE_HALF & !writable[message.half] then
    writable[message.half] := true;
  else
    error "loader: unexpected message";
  end;
end;

-- ARBITER: WRITE SLOT
-- The announced write is performed in the slot the arbiter keeps free, and the
-- half is reported loaded only once its last write has been performed.
rule "arbiter performs an announced write"
  loader_to_arbiter.used > 0 & has_room(arbiter_to_half)
==>
var message: message_t; h: half_t;
begin
  message := loader_to_arbiter.messages[0];
  drop(loader_to_arbiter);
  h := half_of(message.image);
  assert "ownership: the loader writes a loaded half" !halves[h].loaded;
  memory[message.bank][h] := message.image;
  if message.last then
    message.kind := LOADED;
    undefine message.bank;
    undefine message.last;
    send(arbiter_to_half, message);
  end;
end;

-- HALF TABLE
rule "half table receives a loaded report"
  arbiter_to_half.used > 0 & has_room(half_to_input)
==>
var message: message_t; h: half_t;
begin
  message := arbiter_to_half.messages[0];
  drop(arbiter_to_half);
  h := half_of(message.image);
  if message.kind = LOADED & !halves[h].loaded then
    halves[h].loaded := true;
    halves[h].image := message.image;
    message.kind := READY;
    send(half_to_input, message);
  else
    error "half table: unexpected loaded report";
  end;
end;

rule "half table receives a release"
  window_to_half.used > 0 & has_room(half_to_loader)
==>
var message: message_t; h: half_t;
begin
  message := window_to_half.messages[0];
  drop(window_to_half);
  h := half_of(message.image);
  if message.kind = RELEASE & halves[h].loaded & halves[h].image = message.image then
    assert "order: a half is released while its image is still in flight"
      !image_in_flight(message.image);
    halves[h].loaded := false;
    undefine halves[h].image;
    undefine message;
    message.kind := FREE_HALF;
    message.half := h;
    send(half_to_loader, message);
  else
    error "half table: unexpected release";
  end;
end;

-- COORDINATE INPUT
rule "input receives a ready report"
  half_to_input.used > 0
==>
var message: message_t;
begin
  message := half_to_input.messages[0];
  drop(half_to_input);
  if message.kind = READY & !ready[half_of(message.image)] &
     (message.image = input_image | message.image = following(input_image)) then
    ready[half_of(message.image)] := true;
  else
    error "input: unexpected ready report";
  end;
end;

-- The end mark waits for its image to be loaded, like the coordinates.
ruleset kind: 0..CORNER_SETS do
  rule "input sends an item"
    ready[half_of(input_image)] & has_room(input_to_window) &
    (kind = 0 | input_count < MAX_COORDS)
  ==>
  var message: message_t;
  begin
    undefine message;
    message.image := input_image;
    if kind = 0 then
      message.kind := END_MARK;
      ready[half_of(input_image)] := false;
      input_image := following(input_image);
      input_count := 0;
    else
      message.kind := COORD;
      message.corners := corner_set(kind);
      input_count := input_count + 1;
    end;
    send(input_to_window, message);
  end;
end;

-- WINDOW
rule "window allocates"
  input_to_window.used > 0 & count < WINDOW
==>
var message: message_t; slot: slot_t;
begin
  message := input_to_window.messages[0];
  drop(input_to_window);
  if !((message.kind = COORD | message.kind = END_MARK) & message.image = allocate_image) then
    error "window: unexpected item";
  end;
  slot := (head + count) % WINDOW;
  undefine window[slot];
  window[slot].image := message.image;
  if message.kind = END_MARK then
    window[slot].state := DONE;
    window[slot].marker := true;
    allocate_image := following(allocate_image);
  else
    window[slot].state := WAITING;
    window[slot].marker := false;
    window[slot].corners := message.corners;
  end;
  count := count + 1;
end;

rule "window dispatches"
  (exists a: age_t do a < count & window[(head + a) % WINDOW].state = WAITING end) &
  (exists l: lane_t do !lanes[l].full end)
==>
var slot: slot_t; chosen: boolean;
begin
  chosen := false;
  for a: age_t do
    if !chosen & a < count & window[(head + a) % WINDOW].state = WAITING then
      slot := (head + a) % WINDOW;
      chosen := true;
    end;
  end;
  chosen := false;
  for l: lane_t do
    if !chosen & !lanes[l].full then
      lanes[l].full := true;
      lanes[l].next := slot;
      window[slot].state := DISPATCHED;
      chosen := true;
    end;
  end;
end;

ruleset l: lane_t do
  rule "window receives a result"
    lane_to_window[l].used > 0
  ==>
  var message: message_t;
  begin
    message := lane_to_window[l].messages[0];
    drop(lane_to_window[l]);
    if message.kind = RESULT & window[message.slot].state = DISPATCHED &
       !window[message.slot].marker then
      for b: bank_t do
        if window[message.slot].corners[b] then
          assert "data: a corner holds a pixel of another image"
            message.pixels[b] = window[message.slot].image;
        end;
      end;
      window[message.slot].state := DONE;
    else
      error "window: unexpected result";
    end;
  end;
end;

-- Firing this rule stands for the result output taking the head entry.
rule "window retires the head"
  count > 0 & window[head].state = DONE & has_room(window_to_half)
==>
var message: message_t;
begin
  if window[head].marker then
    undefine message;
    message.kind := RELEASE;
    message.image := window[head].image;
    send(window_to_half, message);
  end;
  undefine window[head];
  window[head].state := FREE;
  head := (head + 1) % WINDOW;
  count := count - 1;
end;

-- LANES
ruleset l: lane_t do
  rule "lane promotes its next entry"
    lanes[l].full & (!lanes[l].busy | none(lanes[l].remaining))
  ==>
  begin
    lanes[l].busy := true;
    lanes[l].current := lanes[l].next;
    lanes[l].remaining := window[lanes[l].next].corners;
    lanes[l].full := false;
    undefine lanes[l].next;
  end;

  rule "lane goes idle"
    lanes[l].busy & none(lanes[l].remaining) & !lanes[l].full
  ==>
  begin
    lanes[l].busy := false;
    undefine lanes[l].current;
  end;

  rule "lane receives read data"
    bank_to_lane[l].used > 0 & has_room(lane_to_window[l])
  ==>
  var message: message_t; slot: slot_t; result: message_t;
  begin
    message := bank_to_lane[l].messages[0];
    drop(bank_to_lane[l]);
    slot := message.slot;
    if message.kind != DATA |
       (lanes[l].capturing & lanes[l].capture_slot != slot) |
       !window[slot].corners[message.bank] |
       (lanes[l].capturing & lanes[l].captured[message.bank]) then
      error "lane: unexpected read data";
    end;
    if !lanes[l].capturing then
      lanes[l].capturing := true;
      lanes[l].capture_slot := slot;
    end;
    lanes[l].captured[message.bank] := true;
    lanes[l].pixels[message.bank] := message.pixel;

    -- all corners in: the entry goes down the multiplier
    if forall b: bank_t do lanes[l].captured[b] = window[slot].corners[b] end then
      undefine result;
      result.kind := RESULT;
      result.slot := slot;
      result.pixels := lanes[l].pixels;
      send(lane_to_window[l], result);
      lanes[l].capturing := false;
      undefine lanes[l].capture_slot;
      undefine lanes[l].pixels;
      for b: bank_t do lanes[l].captured[b] := false; end;
    end;
  end;
end;

-- ARBITER: READ GRANTS
-- The grant clears the lane's bank bit in the same step (the grant loop). Read
-- data has a fixed latency in the design, so a full data channel here only
-- holds the grant back and stands for no stall of the real arbiter.
ruleset b: bank_t do
  rule "arbiter grants a read"
    exists l: lane_t do
      lanes[l].busy & lanes[l].remaining[b] & has_room(bank_to_lane[l]) &
      forall m: lane_t do
        !(lanes[m].busy & lanes[m].remaining[b]) | age(lanes[m].current) >= age(lanes[l].current)
      end
    end
  ==>
  var winner: 0..LANES; entry: entry_t; message: message_t;
  begin
    winner := LANES;
    for l: lane_t do
      if lanes[l].busy & lanes[l].remaining[b] then
        if winner = LANES then
          winner := l;
        elsif age(lanes[l].current) < age(lanes[winner].current) then
          winner := l;
        end;
      end;
    end;
    entry := window[lanes[winner].current];
    assert "ownership: a lane reads a half not loaded with its image"
      halves[half_of(entry.image)].loaded & halves[half_of(entry.image)].image = entry.image;
    lanes[winner].remaining[b] := false;
    undefine message;
    message.kind := DATA;
    message.slot := lanes[winner].current;
    message.bank := b;
    message.pixel := memory[b][half_of(entry.image)];
    send(bank_to_lane[winner], message);
  end;
end;

-- RESET
startstate
begin
  clear_channel(half_to_loader);
  clear_channel(loader_to_arbiter);
  clear_channel(arbiter_to_half);
  clear_channel(half_to_input);
  clear_channel(input_to_window);
  clear_channel(window_to_half);
  for l: lane_t do
    clear_channel(bank_to_lane[l]);
    clear_channel(lane_to_window[l]);
  end;
  load_image := 0;
  for b: bank_t do issued[b] := false; end;
  for h: half_t do
    writable[h] := true;
    halves[h].loaded := false;
    undefine halves[h].image;
    ready[h] := false;
  end;
  for b: bank_t do
    for h: half_t do memory[b][h] := IMAGE_IDS; end;
  end;
  input_image := 0;
  input_count := 0;
  for s: slot_t do
    undefine window[s];
    window[s].state := FREE;
  end;
  head := 0;
  count := 0;
  allocate_image := 0;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].busy := false;
    lanes[l].full := false;
    lanes[l].capturing := false;
    for b: bank_t do
      lanes[l].remaining[b] := false;
      lanes[l].captured[b] := false;
    end;
  end;
end;

-- INVARIANTS
invariant "lanes hold dispatched coordinate entries"
  forall l: lane_t do
    (!lanes[l].busy | none(lanes[l].remaining) |
      (window[lanes[l].current].state = DISPATCHED & !window[lanes[l].current].marker)) &
    (!lanes[l].full | (window[lanes[l].next].state = DISPATCHED & !window[lanes[l].next].marker))
  end;

invariant "ownership: a half is never loaded and writable at once"
  forall h: half_t do !(halves[h].loaded & writable[h]) end;

invariant "data: a loaded half holds its own image in every bank"
  forall h: half_t do
    !halves[h].loaded | forall b: bank_t do memory[b][h] = halves[h].image end
  end;

-- COVERAGE
cover "two lanes request one bank"
  exists b: bank_t do
    lanes[0].busy & lanes[1].busy & lanes[0].remaining[b] & lanes[1].remaining[b]
  end;

cover "loader writes while the other half is read"
  loader_to_arbiter.used > 0 & exists l: lane_t do lanes[l].busy & !none(lanes[l].remaining) end;

cover "a release is in flight while the next image is sampled"
  window_to_half.used > 0 & exists l: lane_t do lanes[l].busy end;

cover "an image wraps round to half 0 again"
  load_image = 3 & halves[0].loaded & halves[0].image = 2;

-- LIVENESS
liveness "the window can drain" count = 0;

liveness "the loader gets its next half back" writable[half_of(load_image)];
