-- SIZES AND RULES
const
  RESETS: 2;                  -- domain resets in one run, of either domain
  RING_RESETS: 2;             -- of these at most so many ring resets
  CORE_RESETS: 2;             -- and at most so many core resets
  WRITES: 1;                  -- configuration writes in one run
  RESET_CYCLES: 7;            -- shortest domain reset, in ring cycles
  RING_EDGES: 2;              -- most ring edges between two core edges, 0 for any
  STATUS_HANDSHAKE: true;
  POWER_UP: true;             -- also start from unknown handshake flops
  RELEASE_1_0: false;         -- the reset rules of release 1.0

  -- configuration sets
  CLEARED: 0;                 -- all fields zero, as after a handshake clear
  RESET_SET: 1;               -- the ring's reset values
  FIRST_WRITE: 2;
  MIXED: WRITES + 2;          -- some fields old and some new

type
  set_t: 0..MIXED;
  length_t: 0..RESET_CYCLES;

  -- one cie_sync: prior is the input as the last destination edge saw it
  sync_t: record
    stage1: boolean;
    stage2: boolean;
    prior: boolean;
  end;

  transfer_t: record
    in_flight: boolean;
    sent: set_t;
  end;

-- STATE
var
  -- ring domain
  ring_reset: boolean;            -- domain reset asserted
  ring_reset_length: length_t;
  ring_in_reset: boolean;
  core_reset_seen: boolean;
  core_flag_sync: sync_t;
  ring_seen_sync: sync_t;
  config_ack_sync: sync_t;
  status_toggle_sync: sync_t;
  ring_config: set_t;
  send_pending: boolean;
  core_in_reset_last: boolean;
  config_toggle: boolean;
  config_data: set_t;
  status_seen: boolean;

  -- core domain
  core_reset: boolean;
  core_reset_length: length_t;
  core_in_reset: boolean;
  ring_reset_seen: boolean;
  ring_flag_sync: sync_t;
  core_seen_sync: sync_t;
  config_toggle_sync: sync_t;
  status_ack_sync: sync_t;
  config_seen: boolean;
  core_config: set_t;
  config_ready: boolean;
  status_toggle: boolean;
  status_data: boolean;           -- a snapshot, false once cleared

  -- data buses: changed since the last edge of the receiving clock, so that
  -- an edge now may take some bits old and some new
  config_bus_changed: boolean;
  status_bus_changed: boolean;

  -- environment
  ring_resets: 0..RING_RESETS;
  core_resets: 0..CORE_RESETS;
  writes: 0..WRITES;
  ring_edges: 0..RING_EDGES;       -- since the last core edge

  -- ghosts
  config_transfer: transfer_t;
  status_in_flight: boolean;

-- HELPERS
function changed(sync: sync_t; input: boolean): boolean;
begin
  return input != sync.prior;
end;

-- The first flop may take a change since the last edge late, as after
-- metastability, so a change shows after 2 or 3 destination edges.
procedure clock_sync(var sync: sync_t; input: boolean; late: boolean);
begin
  sync.stage2 := sync.stage1;
  if late & input != sync.prior then
    sync.stage1 := sync.prior;
  else
    sync.stage1 := input;
  end;
  sync.prior := input;
end;

procedure settle_sync(var sync: sync_t; input: boolean);
begin
  sync.stage1 := input;
  sync.stage2 := input;
  sync.prior := input;
end;

function resets_left(): boolean;
begin
  return ring_resets + core_resets < RESETS;
end;

procedure cancel(var transfer: transfer_t);
begin
  undefine transfer;
  transfer.in_flight := false;
end;

-- RESET FLAG OF ONE END
-- flag: this end's in-reset flag, acknowledged: the far end's
-- acknowledgement of it as synchronized here, far_flag: the far end's flag as
-- synchronized here, acknowledging: this end's acknowledgement of the far
-- end's flag.
function flag_next(reset: boolean; flag: boolean; acknowledged: boolean): boolean;
begin
  if RELEASE_1_0 then
    return reset;
  end;
  if acknowledged then
    return flag & reset;
  end;
  return flag | reset;
end;

function handshake_clear(reset: boolean; flag: boolean; acknowledged: boolean;
                         far_flag: boolean): boolean;
begin
  if RELEASE_1_0 then
    return reset & (acknowledged | far_flag);
  end;
  return flag & acknowledged;
end;

function handshake_idle(reset: boolean; flag: boolean; far_flag: boolean;
                        acknowledging: boolean): boolean;
begin
  if RELEASE_1_0 then
    return reset | flag | far_flag;
  end;
  return reset | flag | far_flag | acknowledging;
end;

-- RING EDGE
procedure ring_edge(late: array[0..3] of boolean; reset_change: boolean;
                    write: boolean);
var
  far_flag: boolean;
  acknowledged: boolean;
  clearing: boolean;
  idle: boolean;
  send_now: boolean;
  status_take: boolean;
  old_toggle: boolean;
  old_seen: boolean;
  old_data: set_t;
begin
  far_flag := core_flag_sync.stage2;
  acknowledged := ring_seen_sync.stage2;
  clearing := handshake_clear(ring_reset, ring_in_reset, acknowledged, far_flag);
  idle := handshake_idle(ring_reset, ring_in_reset, far_flag, core_reset_seen);
  send_now := send_pending & !idle & config_ack_sync.stage2 = config_toggle;
  status_take := STATUS_HANDSHAKE & !idle & status_toggle_sync.stage2 != status_seen;
  old_toggle := config_toggle;
  old_seen := status_seen;
  old_data := config_data;

  -- status receive
  if status_take then
    assert "status: the ring takes a snapshot while it changes" !status_bus_changed;
    assert "status: the ring takes cleared data" status_data;
    assert "status: made-up snapshot transfer" status_in_flight;
    status_in_flight := false;
  end;
  if clearing | far_flag then
    status_seen := false;
  elsif status_take then
    status_seen := status_toggle_sync.stage2;
  end;
  if status_seen != old_seen & !status_take then
    status_in_flight := false;
  end;

  -- configuration send
  if send_now then
    assert "configuration: a set is sent over one not yet taken"
      !config_transfer.in_flight;
    config_transfer.in_flight := true;
    config_transfer.sent := ring_config;
  end;
  if ring_reset then
    send_pending := true;
  elsif write then
    send_pending := true;
  elsif core_in_reset_last & !far_flag then
    send_pending := true;
  elsif send_now then
    send_pending := false;
  end;
  core_in_reset_last := ring_reset | far_flag;
  if clearing then
    config_toggle := false;
    config_data := CLEARED;
  elsif far_flag then
    config_toggle := false;
  elsif send_now then
    config_toggle := !config_toggle;
    config_data := ring_config;
  end;
  if config_toggle != old_toggle & !send_now then
    cancel(config_transfer);
  end;
  if config_data != old_data then
    config_bus_changed := true;
  end;

  -- master configuration
  if ring_reset then
    ring_config := RESET_SET;
  elsif write then
    writes := writes + 1;
    ring_config := FIRST_WRITE + writes - 1;
  end;

  -- flags
  ring_in_reset := flag_next(ring_reset, ring_in_reset, acknowledged);
  core_reset_seen := far_flag;

  -- synchronizers
  clock_sync(core_flag_sync, core_in_reset, late[0]);
  clock_sync(ring_seen_sync, ring_reset_seen, late[1]);
  clock_sync(config_ack_sync, config_seen, late[2]);
  clock_sync(status_toggle_sync, status_toggle, late[3]);
  status_bus_changed := false;

  -- resets
  if ring_reset & ring_reset_length < RESET_CYCLES then
    ring_reset_length := ring_reset_length + 1;
  end;
  if core_reset & core_reset_length < RESET_CYCLES then
    core_reset_length := core_reset_length + 1;
  end;
  if reset_change then
    if ring_reset then
      ring_reset := false;
      undefine ring_reset_length;
    else
      ring_reset := true;
      ring_resets := ring_resets + 1;
      ring_reset_length := 0;
    end;
  end;
  if RING_EDGES > 0 then
    ring_edges := ring_edges + 1;
  end;
end;

-- CORE EDGE
procedure core_edge(late: array[0..3] of boolean; reset_change: boolean);
var
  far_flag: boolean;
  acknowledged: boolean;
  clearing: boolean;
  idle: boolean;
  take: boolean;
  status_send: boolean;
  sample: set_t;
  old_seen: boolean;
  old_toggle: boolean;
  old_data: boolean;
begin
  far_flag := ring_flag_sync.stage2;
  acknowledged := core_seen_sync.stage2;
  clearing := handshake_clear(core_reset, core_in_reset, acknowledged, far_flag);
  idle := handshake_idle(core_reset, core_in_reset, far_flag, ring_reset_seen);
  take := !idle & config_toggle_sync.stage2 != config_seen;
  status_send := STATUS_HANDSHAKE & !idle & status_ack_sync.stage2 = status_toggle;
  old_seen := config_seen;
  old_toggle := status_toggle;
  old_data := status_data;

  -- configuration receive
  if take then
    if config_bus_changed then
      sample := MIXED;
    else
      sample := config_data;
    end;
    assert "configuration: the core takes a cleared or mixed set"
      sample != CLEARED & sample != MIXED;
    assert "configuration: made-up transfer" config_transfer.in_flight;
    assert "configuration: the core takes another set than was sent"
      sample = config_transfer.sent;
    cancel(config_transfer);
  end;
  if clearing | far_flag then
    config_seen := false;
  elsif take then
    config_seen := config_toggle_sync.stage2;
  end;
  if config_seen != old_seen & !take then
    cancel(config_transfer);
  end;
  if core_reset then
    core_config := RESET_SET;
    config_ready := false;
  elsif take then
    core_config := sample;
    config_ready := true;
  end;

  -- status send
  if status_send then
    assert "status: a snapshot is sent over one not yet taken"
      !status_in_flight;
  end;
  if clearing then
    status_toggle := false;
    status_data := false;
  elsif far_flag then
    status_toggle := false;
  elsif status_send then
    status_toggle := !status_toggle;
    status_data := true;
    status_in_flight := true;
  end;
  if status_toggle != old_toggle & !status_send then
    status_in_flight := false;
  end;
  if status_send | status_data != old_data then
    status_bus_changed := true;
  end;

  -- flags
  core_in_reset := flag_next(core_reset, core_in_reset, acknowledged);
  ring_reset_seen := far_flag;

  -- synchronizers
  clock_sync(ring_flag_sync, ring_in_reset, late[0]);
  clock_sync(core_seen_sync, core_reset_seen, late[1]);
  clock_sync(config_toggle_sync, config_toggle, late[2]);
  clock_sync(status_ack_sync, status_seen, late[3]);
  config_bus_changed := false;

  -- reset
  if reset_change then
    if core_reset then
      core_reset := false;
      undefine core_reset_length;
    else
      core_reset := true;
      core_resets := core_resets + 1;
      core_reset_length := 0;
    end;
  end;
  ring_edges := 0;
end;

-- RULES
-- A late choice is offered only for an input that changed, and a reset is
-- released only once it has lasted RESET_CYCLES ring cycles.
ruleset late0: boolean; late1: boolean; late2: boolean; late3: boolean;
        reset_change: boolean; write: boolean do
  rule "ring edge"
    (RING_EDGES = 0 | ring_edges < RING_EDGES) &
    (!late0 | changed(core_flag_sync, core_in_reset)) &
    (!late1 | changed(ring_seen_sync, ring_reset_seen)) &
    (!late2 | changed(config_ack_sync, config_seen)) &
    (!late3 | changed(status_toggle_sync, status_toggle)) &
    (!reset_change |
      (ring_reset & ring_reset_length = RESET_CYCLES) |
      (!ring_reset & ring_resets < RING_RESETS & resets_left())) &
    (!write | (!ring_reset & writes < WRITES))
  ==>
  var late: array[0..3] of boolean;
  begin
    late[0] := late0;
    late[1] := late1;
    late[2] := late2;
    late[3] := late3;
    ring_edge(late, reset_change, write);
  end;
end;

ruleset late0: boolean; late1: boolean; late2: boolean; late3: boolean;
        reset_change: boolean do
  rule "core edge"
    (!late0 | changed(ring_flag_sync, ring_in_reset)) &
    (!late1 | changed(core_seen_sync, core_reset_seen)) &
    (!late2 | changed(config_toggle_sync, config_toggle)) &
    (!late3 | changed(status_ack_sync, status_seen)) &
    (!reset_change |
      (core_reset & core_reset_length = RESET_CYCLES) |
      (!core_reset & core_resets < CORE_RESETS & resets_left()))
  ==>
  var late: array[0..3] of boolean;
  begin
    late[0] := late0;
    late[1] := late1;
    late[2] := late2;
    late[3] := late3;
    core_edge(late, reset_change);
  end;
end;

-- START
procedure settle_syncs();
begin
  settle_sync(core_flag_sync, core_in_reset);
  settle_sync(ring_seen_sync, ring_reset_seen);
  settle_sync(config_ack_sync, config_seen);
  settle_sync(status_toggle_sync, status_toggle);
  settle_sync(ring_flag_sync, ring_in_reset);
  settle_sync(core_seen_sync, core_reset_seen);
  settle_sync(config_toggle_sync, config_toggle);
  settle_sync(status_ack_sync, status_seen);
end;

procedure start_common();
begin
  config_bus_changed := false;
  status_bus_changed := false;
  ring_resets := 0;
  core_resets := 0;
  writes := 0;
  ring_edges := 0;
  cancel(config_transfer);
  status_in_flight := false;
  ring_config := RESET_SET;
  core_config := RESET_SET;
end;

-- Both ends idle after the power-up resets, with the reset set delivered.
procedure start_idle(config_level: boolean; status_level: boolean);
begin
  start_common();
  ring_reset := false;
  undefine ring_reset_length;
  core_reset := false;
  undefine core_reset_length;
  ring_in_reset := false;
  core_in_reset := false;
  core_reset_seen := false;
  ring_reset_seen := false;
  send_pending := false;
  core_in_reset_last := false;
  config_toggle := config_level;
  config_seen := config_level;
  config_data := RESET_SET;
  config_ready := true;
  status_toggle := status_level & STATUS_HANDSHAKE;
  status_seen := status_level & STATUS_HANDSHAKE;
  status_data := true;
  settle_syncs();
end;

ruleset config_level: boolean; status_level: boolean do
  startstate "idle"
  begin
    start_idle(config_level, status_level);
  end;
end;

-- Power-up: both resets asserted, the flops without reset at any value and
-- the data buses holding garbage, each synchronizer settled to its input.
-- The power-up resets count against RESETS.
ruleset ring_flag: boolean; core_flag: boolean; ring_seen: boolean;
        core_seen: boolean; config_level: boolean; config_taken: boolean;
        status_level: boolean; status_taken: boolean do
  startstate "power-up"
  begin
    if !POWER_UP | RING_RESETS = 0 | CORE_RESETS = 0 then
      start_idle(config_level, status_level);
      return;
    end;
    start_common();
    ring_reset := true;
    ring_reset_length := 0;
    core_reset := true;
    core_reset_length := 0;
    ring_resets := 1;
    core_resets := 1;
    ring_in_reset := ring_flag;
    core_in_reset := core_flag;
    core_reset_seen := core_seen;
    ring_reset_seen := ring_seen;
    send_pending := true;
    core_in_reset_last := true;
    config_toggle := config_level;
    config_seen := config_taken;
    config_data := MIXED;
    config_ready := false;
    status_toggle := status_level & STATUS_HANDSHAKE;
    status_seen := status_taken & STATUS_HANDSHAKE;
    status_data := false;
    settle_syncs();
  end;
end;

-- INVARIANTS
invariant "configuration: an image starts with a cleared or mixed set"
  !config_ready | core_reset | (core_config != CLEARED & core_config != MIXED);

-- COVERAGE
cover "a flag waits for a stale acknowledgement"
  RELEASE_1_0 | (ring_reset & !ring_in_reset & ring_seen_sync.stage2);

cover "a core flag waits for a stale acknowledgement"
  RELEASE_1_0 | (core_reset & !core_in_reset & core_seen_sync.stage2);

cover "a flag outlasts its reset until it is acknowledged"
  RELEASE_1_0 | (!ring_reset & ring_in_reset & !ring_seen_sync.stage2);

cover "a configuration is in flight as a ring reset starts"
  ring_reset & !ring_in_reset & config_transfer.in_flight;

cover "both domains are in reset"
  ring_reset & core_reset;

cover "the core takes a written set after resets"
  ring_resets + core_resets = RESETS & config_ready & core_config >= FIRST_WRITE;

-- LIVENESS
-- Both ends get back to idle with the ring's configuration in the core.
liveness "both ends idle with the configuration delivered"
  !ring_reset & !core_reset &
  !ring_in_reset & !core_in_reset & !ring_reset_seen & !core_reset_seen &
  !send_pending & config_toggle = config_seen & !config_transfer.in_flight &
  config_ready & core_config = ring_config &
  ring_seen_sync.stage2 = false & core_seen_sync.stage2 = false &
  ring_flag_sync.stage2 = false & core_flag_sync.stage2 = false;
