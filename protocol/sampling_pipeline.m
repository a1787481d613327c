-- SIZES
const
  LANES: 2;
  BANKS: 2;
  WINDOW: 4;
  READ_LATENCY: 2;        -- grant to capture, in cycles
  MULTIPLY_LATENCY: 1;    -- hand-off to write-back, in cycles
  IMAGE_IDS: 4;           -- image numbers wrap at this
  MAX_COORDS: 2;          -- coordinates per image, from zero
  CORNER_SETS: 3;         -- nonempty bank sets, 2^BANKS - 1
  WATCHDOG: 9;            -- cycles a head entry may stay not done

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..WINDOW-1;
  age_t: 0..WINDOW-1;
  image_t: 0..IMAGE_IDS-1;
  half_t: 0..1;
  seq_t: 0..2*WINDOW-1;
  word_t: 0..IMAGE_IDS;   -- image that wrote a bank word, IMAGE_IDS if none
  banks_t: array[bank_t] of boolean;

  -- a captured corner, tagged with the entry whose grant read it
  pixel_t: record
    image: word_t;
    entry: slot_t;
  end;
  pixels_t: array[bank_t] of pixel_t;

  entry_state_t: enum { FREE, WAITING, DISPATCHED, DONE };

  entry_t: record
    state: entry_state_t;
    marker: boolean;
    image: image_t;
    corners: banks_t;
    seq: seq_t;
  end;

  lane_state_t: record
    busy: boolean;        -- current entry valid
    current: slot_t;
    remaining: banks_t;
    full: boolean;        -- next-entry register valid
    next: slot_t;
  end;

  read_t: record
    banks: banks_t;
    slot: slot_t;
    pixels: pixels_t;
  end;

  capture_t: record
    captured: banks_t;
    slot: slot_t;
    pixels: pixels_t;
  end;

  product_t: record
    valid: boolean;
    slot: slot_t;
    pixels: pixels_t;
  end;

  half_state_t: record
    loaded: boolean;
    image: image_t;
  end;

  announce_t: record
    valid: boolean;
    bank: bank_t;
    image: image_t;
    last: boolean;
  end;

-- STATE
var
  window: array[slot_t] of entry_t;
  head: slot_t;
  count: 0..WINDOW;
  lanes: array[lane_t] of lane_state_t;
  reads: array[lane_t] of array[0..READ_LATENCY-1] of read_t;
  captures: array[lane_t] of capture_t;
  products: array[lane_t] of array[0..MULTIPLY_LATENCY-1] of product_t;
  halves: array[half_t] of half_state_t;
  memory: array[bank_t] of array[half_t] of word_t;
  load_image: image_t;
  issued: banks_t;
  announce: announce_t;
  input_image: image_t;
  input_count: 0..MAX_COORDS;
  retire_seq: seq_t;
  output_image: image_t;
  head_wait: 0..WATCHDOG;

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

function reading(lane: lane_t): boolean;
begin
  return lanes[lane].busy & !none(lanes[lane].remaining);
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

function loaded_with(image: image_t): boolean;
begin
  return halves[half_of(image)].loaded & halves[half_of(image)].image = image;
end;

procedure clear_read(var read: read_t);
begin
  undefine read;
  for b: bank_t do read.banks[b] := false; end;
end;

procedure clear_capture(var capture: capture_t);
begin
  undefine capture;
  for b: bank_t do capture.captured[b] := false; end;
end;

procedure clear_product(var product: product_t);
begin
  undefine product;
  product.valid := false;
end;

procedure clear_lane(var lane: lane_state_t);
begin
  undefine lane;
  lane.busy := false;
  lane.full := false;
  for b: bank_t do lane.remaining[b] := false; end;
end;

-- ONE CLOCK CYCLE
-- Every decision reads the registers as they stand at the start of the cycle
-- (the old_ copies), and every update lands at its end.
procedure cycle(items: 0..2; first: 0..CORNER_SETS; second: 0..CORNER_SETS;
                retire_limit: 0..2; new_bank: 0..BANKS);
var
  old_window: array[slot_t] of entry_t;
  old_lanes: array[lane_t] of lane_state_t;
  old_halves: array[half_t] of half_state_t;
  old_memory: array[bank_t] of array[half_t] of word_t;
  old_head: slot_t;
  old_count: 0..WINDOW;
  write: announce_t;
  granted: array[lane_t] of banks_t;
  winner: 0..LANES;
  oldest: 0..LANES;
  returned: read_t;
  capture: capture_t;
  complete: boolean;
  product: product_t;
  entry: entry_t;
  slot: slot_t;
  free_lanes: 0..LANES;
  lane_order: array[0..LANES-1] of lane_t;
  dispatched: 0..2;
  retired: 0..2;
  stop: boolean;
  kind: 0..CORNER_SETS;
  image: image_t;
  h: half_t;
begin
  old_window := window;
  old_lanes := lanes;
  old_halves := halves;
  old_memory := memory;
  old_head := head;
  old_count := count;
  write := announce;

  -- BANK ARBITER
  for l: lane_t do
    for b: bank_t do granted[l][b] := false; end;
  end;
  for b: bank_t do
    if !(write.valid & write.bank = b) then
      winner := LANES;
      for l: lane_t do
        if old_lanes[l].busy & old_lanes[l].remaining[b] then
          if winner = LANES then
            winner := l;
          else
            cover "two lanes request one bank" true;
            if age(old_lanes[l].current) < age(old_lanes[winner].current) then
              winner := l;
            end;
          end;
        end;
      end;
      if winner != LANES then
        granted[winner][b] := true;
      end;
    else
      if exists l: lane_t do old_lanes[l].busy & old_lanes[l].remaining[b] end then
        cover "loader write holds off a read" true;
      end;
    end;
  end;

  -- oldest requester wins
  oldest := LANES;
  for l: lane_t do
    if old_lanes[l].busy & !none(old_lanes[l].remaining) then
      if oldest = LANES then
        oldest := l;
      elsif age(old_lanes[l].current) < age(old_lanes[oldest].current) then
        oldest := l;
      end;
    end;
  end;
  if oldest != LANES then
    for b: bank_t do
      if old_lanes[oldest].remaining[b] & !(write.valid & write.bank = b) then
        assert "progress: the oldest requester wins every bank the loader leaves free"
          granted[oldest][b];
      end;
    end;
  end;

  -- read ownership
  for l: lane_t do
    for b: bank_t do
      if granted[l][b] then
        entry := old_window[old_lanes[l].current];
        assert "ownership: a lane reads a half not loaded with its image"
          old_halves[half_of(entry.image)].loaded &
          old_halves[half_of(entry.image)].image = entry.image;
        assert "port: a bank is read and written in one cycle"
          !(write.valid & write.bank = b);
      end;
    end;
  end;

  -- LOADER WRITE
  if write.valid then
    h := half_of(write.image);
    assert "ownership: the loader writes a loaded half" !old_halves[h].loaded;
    memory[write.bank][h] := write.image;
    if write.last then
      halves[h].loaded := true;
      halves[h].image := write.image;
    end;
  end;

  -- READ PIPELINE AND CAPTURE
  for l: lane_t do
    returned := reads[l][READ_LATENCY-1];
    for k := 0 to READ_LATENCY-1 do
      if READ_LATENCY-1-k > 0 then
        reads[l][READ_LATENCY-1-k] := reads[l][READ_LATENCY-2-k];
      end;
    end;
    if none(granted[l]) then
      clear_read(reads[l][0]);
    else
      if exists b: bank_t do granted[l][b] end & exists b: bank_t do old_lanes[l].remaining[b] & !granted[l][b] end then
        cover "an entry is granted over several cycles" true;
      end;
      reads[l][0].banks := granted[l];
      reads[l][0].slot := old_lanes[l].current;
      entry := old_window[old_lanes[l].current];
      for b: bank_t do
        if granted[l][b] then
          reads[l][0].pixels[b].image := old_memory[b][half_of(entry.image)];
          reads[l][0].pixels[b].entry := old_lanes[l].current;
        else
          undefine reads[l][0].pixels[b];
        end;
      end;
    end;

    -- write-back from the last multiply stage
    product := products[l][MULTIPLY_LATENCY-1];
    if product.valid then
      entry := old_window[product.slot];
      assert "data: a result is written to an entry that is not dispatched"
        entry.state = DISPATCHED & !entry.marker;
      for b: bank_t do
        if entry.corners[b] then
          assert "data: a corner is missing or was read for another entry"
            !isundefined(product.pixels[b].entry) & product.pixels[b].entry = product.slot;
          assert "data: a corner holds a pixel of another image"
            product.pixels[b].image = entry.image;
        end;
      end;
      window[product.slot].state := DONE;
    end;
    for k := 0 to MULTIPLY_LATENCY-1 do
      if MULTIPLY_LATENCY-1-k > 0 then
        products[l][MULTIPLY_LATENCY-1-k] := products[l][MULTIPLY_LATENCY-2-k];
      end;
    end;

    -- a complete capture goes to the multiplier one cycle after its last corner
    capture := captures[l];
    complete := !none(capture.captured) &
      forall b: bank_t do capture.captured[b] = old_window[capture.slot].corners[b] end;
    if complete then
      products[l][0].valid := true;
      products[l][0].slot := capture.slot;
      products[l][0].pixels := capture.pixels;
      clear_capture(capture);
      if !none(returned.banks) then
        cover "next entry's data arrives as the capture is handed over" true;
      end;
    else
      clear_product(products[l][0]);
    end;

    if !none(returned.banks) then
      if !none(capture.captured) then
        assert "data: read data of another entry arrives during a capture"
          capture.slot = returned.slot;
      end;
      capture.slot := returned.slot;
      for b: bank_t do
        if returned.banks[b] then
          assert "data: a corner bank is read that the entry does not use"
            old_window[returned.slot].corners[b];
          assert "data: a corner is captured twice" !capture.captured[b];
          capture.captured[b] := true;
          capture.pixels[b] := returned.pixels[b];
        end;
      end;
    end;
    captures[l] := capture;
  end;

  -- GRANT LOOP AND NEXT-ENTRY PROMOTION
  for l: lane_t do
    for b: bank_t do
      if granted[l][b] then
        lanes[l].remaining[b] := false;
      end;
    end;
    if !old_lanes[l].busy | none(lanes[l].remaining) then
      if old_lanes[l].full then
        if old_lanes[l].busy then
          cover "promotion straight after the last grant" true;
        end;
        lanes[l].busy := true;
        lanes[l].current := old_lanes[l].next;
        lanes[l].remaining := old_window[old_lanes[l].next].corners;
        lanes[l].full := false;
        undefine lanes[l].next;
      else
        clear_lane(lanes[l]);
      end;
    end;
  end;

  -- DISPATCH
  free_lanes := 0;
  for l: lane_t do
    if !old_lanes[l].full then
      lane_order[free_lanes] := l;
      free_lanes := free_lanes + 1;
    end;
  end;
  dispatched := 0;
  for a: age_t do
    if a < old_count & dispatched < 2 & dispatched < free_lanes then
      slot := (old_head + a) % WINDOW;
      if old_window[slot].state = WAITING then
        lanes[lane_order[dispatched]].full := true;
        lanes[lane_order[dispatched]].next := slot;
        window[slot].state := DISPATCHED;
        dispatched := dispatched + 1;
      end;
    end;
  end;

  -- RETIREMENT AND HALF RELEASE
  retired := 0;
  stop := false;
  for a: age_t do
    if a < old_count & retired < retire_limit & !stop then
      slot := (old_head + a) % WINDOW;
      entry := old_window[slot];
      if entry.state = DONE then
        assert "order: entries retire out of allocation order" entry.seq = retire_seq;
        assert "order: an entry retires after its image's end marker"
          entry.image = output_image;
        if entry.marker then
          h := half_of(entry.image);
          assert "ownership: an end marker releases a half not loaded with its image"
            old_halves[h].loaded & old_halves[h].image = entry.image;
          halves[h].loaded := false;
          undefine halves[h].image;
          output_image := following(output_image);
        end;
        undefine window[slot];
        window[slot].state := FREE;
        retire_seq := (retire_seq + 1) % (2*WINDOW);
        retired := retired + 1;
      else
        stop := true;
      end;
    end;
  end;
  head := (old_head + retired) % WINDOW;
  count := old_count - retired;

  -- ALLOCATION
  -- The input offers only what fits in the window at the start of the cycle.
  for i := 0 to 1 do
    if i < items then
      if i = 0 then kind := first; else kind := second; end;
      image := input_image;
      slot := (old_head + old_count + i) % WINDOW;
      undefine window[slot];
      window[slot].image := image;
      window[slot].seq := (retire_seq + count + i) % (2*WINDOW);
      if kind = 0 then
        window[slot].state := DONE;
        window[slot].marker := true;
        input_image := following(input_image);
        input_count := 0;
      else
        window[slot].state := WAITING;
        window[slot].marker := false;
        window[slot].corners := corner_set(kind);
        input_count := input_count + 1;
      end;
    end;
  end;
  count := count + items;

  -- LOADER ANNOUNCE
  if new_bank != BANKS then
    announce.valid := true;
    announce.bank := new_bank;
    announce.image := load_image;
    issued[new_bank] := true;
    announce.last := forall b: bank_t do issued[b] end;
    if announce.last then
      load_image := following(load_image);
      for b: bank_t do issued[b] := false; end;
    end;
  else
    undefine announce;
    announce.valid := false;
  end;

  -- WATCHDOG
  if retired > 0 | count = 0 then
    head_wait := 0;
  elsif window[head].state = DONE then
    head_wait := 0;
  else
    assert "progress: the head entry stays not done too long" head_wait < WATCHDOG;
    head_wait := head_wait + 1;
  end;
end;

-- ENVIRONMENT CHOICES
-- first and second give each offered item: 0 for an end marker, otherwise the
-- set of banks that hold its corners.
function input_ok(items: 0..2; first: 0..CORNER_SETS; second: 0..CORNER_SETS): boolean;
var image: image_t; coords: 0..MAX_COORDS+1; kind: 0..CORNER_SETS;
begin
  if items + count > WINDOW then return false; end;
  if items < 1 & first != 0 then return false; end;
  if items < 2 & second != 0 then return false; end;
  image := input_image;
  coords := input_count;
  for i := 0 to 1 do
    if i < items then
      if i = 0 then kind := first; else kind := second; end;
      if !loaded_with(image) then return false; end;
      if kind = 0 then
        image := following(image);
        coords := 0;
      else
        if coords = MAX_COORDS then return false; end;
        coords := coords + 1;
      end;
    end;
  end;
  return true;
end;

function announce_ok(new_bank: 0..BANKS): boolean;
begin
  if new_bank = BANKS then return true; end;
  return !halves[half_of(load_image)].loaded & !issued[new_bank];
end;

ruleset items: 0..2; first: 0..CORNER_SETS; second: 0..CORNER_SETS;
        retire_limit: 0..2; new_bank: 0..BANKS do
  rule "cycle"
    input_ok(items, first, second) & announce_ok(new_bank)
  ==>
  begin
    cycle(items, first, second, retire_limit, new_bank);
  end;
end;

-- RESET
startstate
begin
  for s: slot_t do
    undefine window[s];
    window[s].state := FREE;
  end;
  head := 0;
  count := 0;
  for l: lane_t do
    clear_lane(lanes[l]);
    for k := 0 to READ_LATENCY-1 do clear_read(reads[l][k]); end;
    clear_capture(captures[l]);
    for k := 0 to MULTIPLY_LATENCY-1 do clear_product(products[l][k]); end;
  end;
  for h: half_t do
    halves[h].loaded := false;
    undefine halves[h].image;
  end;
  for b: bank_t do
    for h: half_t do memory[b][h] := IMAGE_IDS; end;
  end;
  load_image := 0;
  for b: bank_t do issued[b] := false; end;
  undefine announce;
  announce.valid := false;
  input_image := 0;
  input_count := 0;
  retire_seq := 0;
  output_image := 0;
  head_wait := 0;
end;

-- INVARIANTS
invariant "lanes hold dispatched coordinate entries"
  forall l: lane_t do
    (!reading(l) |
      (window[lanes[l].current].state = DISPATCHED & !window[lanes[l].current].marker)) &
    (!lanes[l].full | (window[lanes[l].next].state = DISPATCHED & !window[lanes[l].next].marker))
  end;

invariant "a lane's next entry is younger than its current one"
  forall l: lane_t do
    !(reading(l) & lanes[l].full) | age(lanes[l].current) < age(lanes[l].next)
  end;

invariant "no entry is current in two lanes"
  forall l: lane_t do forall m: lane_t do
    l = m | !(reading(l) & reading(m)) | lanes[l].current != lanes[m].current
  end end;

invariant "data: a loaded half holds its own image in every bank"
  forall h: half_t do
    !halves[h].loaded | forall b: bank_t do memory[b][h] = halves[h].image end
  end;

invariant "window slots outside head..tail are free"
  forall a: age_t do
    (a < count) = (window[(head + a) % WINDOW].state != FREE)
  end;

-- COVERAGE
cover "a lane holds entries of two images"
  exists l: lane_t do
    lanes[l].busy &
    ((!none(captures[l].captured) &
      window[captures[l].slot].image != window[lanes[l].current].image) |
     (products[l][0].valid &
      window[products[l][0].slot].image != window[lanes[l].current].image))
  end;

cover "window holds coordinates of two images"
  exists s: slot_t do exists t: slot_t do
    window[s].state != FREE & window[t].state != FREE &
    !window[s].marker & !window[t].marker & window[s].image != window[t].image
  end end;

cover "an image wraps round to half 0 again"
  load_image = 2 & halves[0].loaded = false & output_image = 2;
