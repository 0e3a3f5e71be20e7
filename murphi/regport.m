-- ============================================================================
-- regport.m : register port handshake, commands and both resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Switches
-- ----------------------------------------------------------------------------

-- Every switch is 1 in the design. Setting one to 0 brings back one fault.
const
  REQUESTER_DROPS_REQ : 1;      -- reg_req low while reg_rst_n is asserted
  READ_DATA_HELD      : 1;      -- core reset leaves the held read data alone
  ACK_STAYS_LOW       : 1;      -- reg_ack dropped by a core reset stays low
  ACK_SYNC_CLEARED    : 1;      -- acknowledge synchronizer held clear in core reset

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Tag       : 0..1;
  Data      : 0..2;             -- the tag of the read that produced it, or CLEARED
  Kind      : enum { READ, COMMAND };
  RqState   : enum { RQ_IDLE, RQ_WAIT_ACK, RQ_HOLD, RQ_WAIT_LOW };
  RegState  : enum { R_IDLE, R_BUSY, R_DONE };
  CoreState : enum { C_IDLE, C_ACCESS, C_ACK };

const
  CLEARED : 2;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- requester, outside the design, on reg_clk
  rq_state     : RqState;
  rq_kind      : Kind;
  rq_tag       : Tag;
  rq_req       : boolean;       -- reg_req
  rq_seen_ack  : boolean;       -- reg_ack as the requester last sampled it
  rq_abandoned : boolean;       -- a register reset cut the current access off

  -- reset pins and the copies each domain keeps of them
  reg_pin        : boolean;     -- reg_rst_n asserted
  reg_in_reset   : boolean;     -- reg_clk logic held by its own synchronizer
  core_alive     : boolean;     -- core reset as seen through the reg_clk synchronizer
  core_pin       : boolean;     -- core_rst_n asserted
  core_in_reset  : boolean;     -- core_clk logic held by its own synchronizer
  register_alive : boolean;     -- register reset as seen through the core_clk synchronizer

  -- reg_clk side
  rs_state   : RegState;
  req_seen   : boolean;         -- reg_req as the reg_clk side last sampled it
  request    : boolean;         -- request level to core_clk
  held_kind  : Kind;            -- held address and data, never reset
  held_tag   : Tag;
  ack_stage1 : boolean;
  ack_seen   : boolean;
  reg_ack    : boolean;
  reg_rdata  : Data;

  -- core_clk side
  cs_state      : CoreState;
  req_stage1    : boolean;
  request_seen  : boolean;
  core_ack      : boolean;
  core_rdata    : Data;
  engine_busy   : boolean;
  table_clear   : boolean;      -- table clear after a core reset still running

  -- checking only
  started_for_request : boolean;
  resets_allowed      : boolean;

-- ----------------------------------------------------------------------------
-- Reset actions
-- ----------------------------------------------------------------------------

procedure ClearRegSide();
begin
  rs_state   := R_IDLE;
  req_seen   := false;
  request    := false;
  ack_stage1 := false;
  ack_seen   := false;
  reg_ack    := false;
  reg_rdata  := CLEARED;
end;

procedure ClearCoreHandshake();
begin
  cs_state     := C_IDLE;
  req_stage1   := false;
  request_seen := false;
  core_ack     := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "both resets released"
begin
  rq_state       := RQ_IDLE;
  undefine rq_kind;
  rq_tag         := 0;
  rq_req         := false;
  rq_seen_ack    := false;
  rq_abandoned   := false;
  reg_pin        := false;
  reg_in_reset   := false;
  core_alive     := true;
  core_pin       := false;
  core_in_reset  := false;
  register_alive := true;
  ClearRegSide();
  undefine held_kind;
  undefine held_tag;
  ClearCoreHandshake();
  core_rdata     := CLEARED;
  engine_busy    := false;
  table_clear    := false;
  started_for_request := false;
  resets_allowed := true;
end;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------

-- Requester and reg_clk side sample each other once a reg_clk cycle, so each
-- sees every level the other holds for a cycle. A side changes its output
-- only after the other has sampled the last level.
ruleset kind : Kind do
  rule "requester raises reg_req"
    rq_state = RQ_IDLE & !reg_pin & !rq_req & !req_seen & !rq_seen_ack & !reg_ack
  ==>
  begin
    rq_state     := RQ_WAIT_ACK;
    rq_kind      := kind;
    rq_tag       := 1 - rq_tag;
    rq_req       := true;
    rq_abandoned := false;
    started_for_request := false;
  end;
end;

rule "requester samples reg_ack"
  rq_seen_ack != reg_ack & !reg_pin
==>
begin
  rq_seen_ack := reg_ack;
  if reg_ack then
    if rq_state != RQ_WAIT_ACK then
      error "one access acknowledged twice";
    end;
    if rq_kind = READ & reg_rdata != rq_tag then
      error "read completed with stale or cleared data";
    end;
    rq_state := RQ_HOLD;
  else
    switch rq_state
      case RQ_WAIT_LOW:
        rq_state := RQ_IDLE;
        undefine rq_kind;
      case RQ_HOLD:
        -- Only a core reset takes reg_ack down before reg_req falls.
        if core_alive & !core_pin then
          error "reg_ack fell before reg_req outside a core reset";
        end;
      else
        error "reg_ack fell with no access acknowledged";
    end;
  end;
end;

-- The requester may hold reg_req for any number of cycles after reg_ack.
rule "requester drops reg_req"
  rq_state = RQ_HOLD & req_seen = rq_req & !reg_pin
==>
begin
  rq_req := false;
  if rq_seen_ack then
    rq_state := RQ_WAIT_LOW;
  else
    rq_state := RQ_IDLE;
    undefine rq_kind;
  end;
end;

-- ----------------------------------------------------------------------------
-- reg_clk side
-- ----------------------------------------------------------------------------

rule "reg side samples reg_req"
  !reg_in_reset & req_seen != rq_req & rq_seen_ack = reg_ack
==>
begin
  req_seen := rq_req;
  if !req_seen & rs_state = R_DONE then
    rs_state := R_IDLE;
    reg_ack  := false;
  end;
end;

rule "reg side sends a request"
  !reg_in_reset & rs_state = R_IDLE & req_seen & core_alive & !ack_seen
==>
begin
  rs_state  := R_BUSY;
  request   := true;
  held_kind := rq_kind;
  held_tag  := rq_tag;
end;

rule "acknowledge synchronizer, first stage"
  !reg_in_reset & ack_stage1 != core_ack
  & !(ACK_SYNC_CLEARED = 1 & !core_alive)
==>
begin
  ack_stage1 := core_ack;
end;

rule "acknowledge synchronizer, second stage"
  !reg_in_reset & ack_seen != ack_stage1
  & !(ACK_SYNC_CLEARED = 1 & !core_alive)
==>
begin
  ack_seen := ack_stage1;
  if ack_seen & rs_state != R_BUSY then
    error "acknowledge reached the reg_clk side with no request out";
  end;
end;

rule "reg side takes the acknowledge"
  !reg_in_reset & rs_state = R_BUSY & core_alive & ack_seen & rq_seen_ack = reg_ack
==>
begin
  rs_state  := R_DONE;
  request   := false;
  reg_rdata := core_rdata;
  reg_ack   := true;
end;

-- The reg_clk side learns of a core reset through a two-stage synchronizer,
-- so this may come well after the core has cleared. A request still out is
-- withdrawn and sent again after the reset.
rule "reg side sees core reset"
  !reg_in_reset & core_alive & core_pin & rq_seen_ack = reg_ack
==>
begin
  core_alive := false;
  if ACK_SYNC_CLEARED = 1 then
    ack_stage1 := false;
    ack_seen   := false;
  end;
  if rs_state = R_BUSY then
    rs_state := R_IDLE;
    request  := false;
  end;
  if rs_state = R_DONE then
    reg_ack := false;
  end;
end;

rule "reg side sees core reset end"
  !reg_in_reset & !core_alive & !core_pin & rq_seen_ack = reg_ack
==>
begin
  core_alive := true;
  if ACK_STAYS_LOW = 0 & rs_state = R_DONE & req_seen then
    reg_ack := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- core_clk side
-- ----------------------------------------------------------------------------

rule "request synchronizer, first stage"
  !core_in_reset & register_alive & req_stage1 != request
==>
begin
  req_stage1 := request;
end;

rule "request synchronizer, second stage"
  !core_in_reset & register_alive & request_seen != req_stage1
==>
begin
  request_seen := req_stage1;
  if request_seen then
    if cs_state != C_IDLE then
      error "request rose at the core while an access was open";
    end;
    cs_state := C_ACCESS;
  elsif cs_state = C_ACK then
    cs_state := C_IDLE;
    core_ack := false;
  elsif cs_state = C_IDLE then
    error "request fell at the core with no access open";
  end;
end;

-- A command written during the table clear is accepted and waits for the
-- clear to finish before it runs.
rule "core carries out the access"
  !core_in_reset & register_alive & cs_state = C_ACCESS
==>
begin
  if !rq_abandoned & (rq_state != RQ_WAIT_ACK | held_tag != rq_tag) then
    error "core carried out an access the requester no longer waits for";
  end;
  if held_kind = READ then
    core_rdata := held_tag;
  elsif !engine_busy then
    if !rq_abandoned & held_tag = rq_tag then
      if started_for_request then
        error "one request started two commands";
      end;
      started_for_request := true;
    end;
    engine_busy := true;
  end;
  core_ack := true;
  if request_seen then
    cs_state := C_ACK;
  else
    cs_state := C_IDLE;
    core_ack := false;
  end;
end;

rule "command completes"
  !core_in_reset & engine_busy & !table_clear
==>
begin
  engine_busy := false;
end;

rule "table clear completes"
  !core_in_reset & table_clear
==>
begin
  table_clear := false;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- A domain's own synchronizer asserts its reset asynchronously, so a domain
-- clears at its first edge after the pin. The other domain follows later.
rule "reg_rst_n asserted"
  resets_allowed & !reg_pin
==>
begin
  reg_pin      := true;
  reg_in_reset := true;
  ClearRegSide();
  rq_seen_ack := false;
  if REQUESTER_DROPS_REQ = 1 | rq_state != RQ_WAIT_ACK then
    rq_state     := RQ_IDLE;
    undefine rq_kind;
    rq_req       := false;
    rq_abandoned := true;
  end;
end;

rule "core side sees register reset"
  register_alive & reg_pin
==>
begin
  register_alive := false;
  ClearCoreHandshake();
end;

-- The minimum length lets the other domain see the reset.
rule "reg_rst_n released"
  reg_pin & !register_alive
==>
begin
  reg_pin := false;
end;

rule "reg_clk side leaves reset"
  !reg_pin & reg_in_reset
==>
begin
  reg_in_reset := false;
end;

rule "core side sees register reset end"
  !reg_pin & !register_alive
==>
begin
  register_alive := true;
end;

rule "core_rst_n asserted"
  resets_allowed & !core_pin
==>
begin
  core_pin      := true;
  core_in_reset := true;
  ClearCoreHandshake();
  if READ_DATA_HELD = 0 then
    core_rdata := CLEARED;
  end;
  engine_busy := false;
  table_clear := true;
  started_for_request := false;
end;

rule "core_rst_n released"
  core_pin & (!core_alive | reg_in_reset)
==>
begin
  core_pin := false;
end;

rule "core_clk side leaves reset"
  !core_pin & core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "held data is defined while a request is out"
  request -> !isundefined(held_tag);

invariant "no access is carried out in either reset"
  cs_state = C_ACCESS -> (!core_in_reset & register_alive);

-- With resets stopped, every access and command finishes.
liveness "port returns to idle"
  rq_state = RQ_IDLE & rs_state = R_IDLE & cs_state = C_IDLE
  & !engine_busy & !table_clear & !reg_ack & !core_ack
  & !reg_pin & !core_pin & core_alive & register_alive;
