const
  GROUPS: 2;                     -- leaf groups of the region, under one ancestor
  SLOTS: 2;                      -- inline accesses in flight
  GUARD_MIN: 1;                  -- FENCE_GUARD values explored
  GUARD_MAX: 3;
  LATENCY: 2;                    -- query accepted to answer
  LEAD: 16;                      -- claims ahead of reads

  -- FAULTS
  -- The design is FAULT 0. Every other value puts back one rule that the
  -- design rejects, so that the model shows its counterexample.
  FAULT: 0;
  GUARD_FROM_CLAIM: 1;           -- guard counted from the claim's first visible cycle
  GUARD_ONLY_OLD_TREE: 2;        -- no guard while OLD_TREE is clear
  NEW_UNBOUNDED: 3;              -- inline bound on OLD answers only
  RESTART_OLD_TREE: 4;           -- OLD_TREE honoured after an unfinished job
  BOUNDS_FROM_REGISTER: 5;       -- region after a core reset read from REGION_BASE
  CFG_RESET_CLEARS_REGION: 6;    -- cfg reset alone clears the saved region and job-open
  FAILED_START_TAKES_REGION: 7;  -- START that fails its checks saves its region
  GUARD_SHORT_BY_ONE: 8;         -- read one cycle before the rule allows

type
  Group: 0..GROUPS - 1;
  Count: 0..GROUPS;
  Query: 0..GROUPS;              -- GROUPS is no query
  Slot: 0..SLOTS - 1;
  Mask: 0..3;                    -- one bit per slot
  Guard: GUARD_MIN..GUARD_MAX;
  Delay: 0..LATENCY + GUARD_MAX + 1;
  Stage: 1..LATENCY;
  Answer: enum { WAIT, OLD, NEW };
  Command: enum {
    IDLE_CYCLE, START, START_OLD_TREE, START_FAILS_CHECK, ABORT, KEY_CLEAR,
    RELEASE, SET_OUTSIDE_OLD, MOVE_BASE, CORE_RESET, CORE_RESET_END, CFG_RESET
  };
  Response: enum { NO_RESPONSE, OKAY, SLVERR };
  Phase: enum { FREE, ASKED, ACCESS };
  ParentWrite: enum { NOT_WRITTEN, WRITING, WRITTEN };

  Entry: record
    valid: boolean;
    group: Group;
    answer: Answer;
    slot: Slot;
  end;

  Access: record
    phase: Phase;
    group: Group;
    answer: Answer;
    age: Delay;                  -- cycles since the answer
  end;

var
  -- SOFTWARE AND CONFIGURATION DOMAIN
  fence_guard: Guard;
  outside: Answer;               -- FENCE_BELOW and FENCE_ABOVE
  base_moved: boolean;           -- REGION_BASE differs from the saved copy
  bounds_saved: boolean;         -- region copies saved at START
  job_open: boolean;             -- set at START, cleared at RELEASE
  may_old_tree: boolean;         -- software may still set OLD_TREE
  started: boolean;              -- software has started a job on the region
  forgotten: boolean;            -- both domains were reset after a START

  -- CORE DOMAIN
  in_reset: boolean;
  running: boolean;
  stopping: boolean;             -- abort or error, draining
  done: boolean;
  released: boolean;
  old_tree: boolean;
  claimed: Count;
  issued: Count;
  reading: Count;
  received: Count;
  countdown: array [Group] of Delay;
  parent: ParentWrite;
  pipe: array [Stage] of Entry;

  -- INLINE ENGINE
  access: array [Slot] of Access;

  -- MEMORY
  old_tree_whole: boolean;
  new_tree_whole: boolean;

function bit(mask: Mask; s: Slot): boolean;
var
  value: Mask;
begin
  value := mask;
  for i: Slot do
    if i < s then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function free_slots(): boolean;
begin
  return exists s: Slot do access[s].phase = FREE end;
end;

function first_free(): Slot;
begin
  for s: Slot do
    if access[s].phase = FREE then
      return s;
    end;
  end;
  error "no free slot";
end;

-- ANSWER TABLE
function region_known(): boolean;
begin
  if running then
    return true;
  end;
  if FAULT = BOUNDS_FROM_REGISTER then
    return bounds_saved & !base_moved;
  end;
  return bounds_saved;
end;

function verdict(g: Group): Answer;
begin
  if !region_known() then
    return outside;
  end;
  if running then
    if stopping | g < claimed then
      return WAIT;
    end;
    if old_tree then
      return OLD;
    end;
    return WAIT;
  end;
  if released then
    return NEW;
  end;
  return WAIT;
end;

-- GUARD
-- A claim made in cycle c is seen from c+1, and the first answer that
-- reflects it leaves in c+1+LATENCY. The read may issue FENCE_GUARD cycles
-- after that answer.
function read_delay(): Delay;
begin
  if FAULT = GUARD_ONLY_OLD_TREE & !old_tree then
    return 1;
  end;
  if FAULT = GUARD_FROM_CLAIM then
    return 1 + fence_guard;
  end;
  if FAULT = GUARD_SHORT_BY_ONE then
    return LATENCY + fence_guard;
  end;
  return 1 + LATENCY + fence_guard;
end;

function bounded(a: Answer): boolean;
begin
  return a = OLD | FAULT != NEW_UNBOUNDED;
end;

-- OWNERSHIP
function touches(g: Group): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].group = g & pipe[i].answer != WAIT then
        return true;
      end;
    end;
  end;
  for s: Slot do
    if access[s].phase = ACCESS then
      if access[s].group = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function touches_any(): boolean;
begin
  return exists g: Group do touches(g) end;
end;

-- JOB END AND RESET
procedure end_job();
begin
  running := false;
  stopping := false;
  undefine old_tree;
  claimed := 0;
  issued := 0;
  reading := 0;
  received := 0;
  parent := NOT_WRITTEN;
  for g: Group do
    undefine countdown[g];
  end;
end;

procedure reset_core();
begin
  end_job();
  done := false;
  released := false;
  for i: Stage do
    if pipe[i].valid then
      pipe[i].answer := WAIT;
    end;
  end;
end;

-- COMMAND TABLE
function command_enabled(c: Command): boolean;
begin
  switch c
  case IDLE_CYCLE:
    return true;
  case START:
    return !in_reset & !running;
  case START_OLD_TREE:
    return !in_reset & !running & may_old_tree;
  case START_FAILS_CHECK:
    return !in_reset & !running;
  case ABORT:
    return !in_reset & running & !stopping;
  case KEY_CLEAR:
    return !in_reset & ((running & !stopping) | released);
  case RELEASE:
    return !in_reset & !running & done & !released;
  case SET_OUTSIDE_OLD:
    return outside = WAIT & !forgotten;
  case MOVE_BASE:
    return FAULT = BOUNDS_FROM_REGISTER & bounds_saved & !base_moved;
  case CORE_RESET:
    return !in_reset;
  case CORE_RESET_END:
    return in_reset;
  case CFG_RESET:
    return true;
  endswitch;
end;

function finish_legal(finish: Mask): boolean;
begin
  for s: Slot do
    if access[s].phase = ACCESS then
      if bounded(access[s].answer) & access[s].age >= fence_guard & !bit(finish, s) then
        return false;
      end;
    elsif bit(finish, s) then
      return false;
    end;
  end;
  return true;
end;

-- ONE CORE_CLK CYCLE
-- Claims, reads and the parent write go as early as the guard, the lead and
-- the data allow. Every other input is free.
ruleset command: Command; query: Query; read_response: Response;
        write_response: Response; finish: Mask do
rule "cycle"
  command_enabled(command)
  & (query < GROUPS -> !in_reset & free_slots())
  & (read_response != NO_RESPONSE -> !in_reset & command != CORE_RESET & reading > 0)
  & (write_response != NO_RESPONSE -> !in_reset & command != CORE_RESET & parent = WRITING)
  & finish_legal(finish)
==>
var
  active: boolean;
  claim: boolean;
  write_parent: boolean;
  read_now: boolean;
  taken: Slot;
  answer: Answer;
  s: Slot;
begin
  active := !in_reset & command != CORE_RESET;

  -- SAMPLE
  if query < GROUPS then
    taken := first_free();
    answer := verdict(query);
  end;
  claim := active & running & !stopping & claimed < GROUPS & claimed - issued < LEAD;
  write_parent := active & running & !stopping & received = GROUPS & parent = NOT_WRITTEN;
  read_now := false;
  if active & running & !stopping & issued < claimed then
    read_now := countdown[issued] = 0;
  end;
  if read_now then
    assert !touches(issued) "engine reads a leaf group while an inline access to it is open";
    cover "a read while another group has an inline access"
      exists g: Group do g != issued & touches(g) end;
  end;
  if write_parent then
    assert !touches_any() "engine rewrites the ancestor while an inline access is open";
  end;

  -- INLINE ENGINE
  for t: Slot do
    if access[t].phase = ACCESS then
      if bit(finish, t) then
        access[t].phase := FREE;
        undefine access[t].group;
        undefine access[t].answer;
        undefine access[t].age;
      elsif access[t].age < GUARD_MAX then
        access[t].age := access[t].age + 1;
      end;
    end;
  end;
  if pipe[LATENCY].valid then
    s := pipe[LATENCY].slot;
    if pipe[LATENCY].answer = WAIT then
      access[s].phase := FREE;
      undefine access[s].group;
    else
      cover "inline access answered OLD" pipe[LATENCY].answer = OLD;
      cover "inline access answered NEW" pipe[LATENCY].answer = NEW;
      if pipe[LATENCY].answer = OLD then
        assert old_tree_whole "inline engine answered OLD under an ancestor already rewritten";
      else
        assert new_tree_whole "inline engine answered NEW before the new tree is whole";
      end;
      access[s].phase := ACCESS;
      access[s].answer := pipe[LATENCY].answer;
      access[s].age := 1;
    end;
  end;

  -- ANSWER PIPELINE
  for i := LATENCY to 2 by -1 do
    pipe[i] := pipe[i - 1];
  end;
  if query < GROUPS then
    pipe[1].valid := true;
    pipe[1].group := query;
    pipe[1].answer := answer;
    pipe[1].slot := taken;
    access[taken].phase := ASKED;
    access[taken].group := query;
  else
    pipe[1].valid := false;
    undefine pipe[1].group;
    undefine pipe[1].answer;
    undefine pipe[1].slot;
  end;

  if active then
    -- RESPONSES
    if read_response = OKAY then
      reading := reading - 1;
      received := received + 1;
    elsif read_response = SLVERR then
      reading := reading - 1;
      stopping := true;
    end;
    if write_response = OKAY then
      parent := WRITTEN;
    elsif write_response = SLVERR then
      parent := NOT_WRITTEN;
      stopping := true;
    end;

    -- GUARD, READ AND CLAIM
    for g: Group do
      if !isundefined(countdown[g]) then
        if countdown[g] > 0 then
          countdown[g] := countdown[g] - 1;
        end;
      end;
    end;
    if read_now then
      undefine countdown[issued];
      issued := issued + 1;
      reading := reading + 1;
    end;
    if claim then
      countdown[claimed] := read_delay() - 1;
      claimed := claimed + 1;
    end;

    -- PARENT LINE
    if write_parent then
      parent := WRITING;
      old_tree_whole := false;
      new_tree_whole := false;
    end;

    -- COMMANDS
    if command = ABORT | command = KEY_CLEAR then
      if running then
        stopping := true;
      end;
    end;
    if command = KEY_CLEAR then
      released := false;
    end;

    -- JOB END
    if running then
      if stopping then
        if reading = 0 & parent != WRITING then
          end_job();
          done := false;
        end;
      elsif parent = WRITTEN then
        end_job();
        done := true;
        new_tree_whole := true;
      end;
    end;

    if command = START | command = START_OLD_TREE then
      cover "a restart asks for OLD_TREE" command = START_OLD_TREE & job_open;
      cover "a start while an inline access is open" touches_any();
      running := true;
      old_tree := command = START_OLD_TREE & (!job_open | FAULT = RESTART_OLD_TREE);
      job_open := true;
      started := true;
      bounds_saved := true;
      base_moved := false;
      done := false;
      released := false;
    end;
    -- A START that fails its checks ends in ERROR before any claim. It
    -- leaves the saved region and job-open as they were.
    if command = START_FAILS_CHECK then
      done := false;
      released := false;
      if FAULT = FAILED_START_TAKES_REGION then
        bounds_saved := false;
        job_open := true;
      end;
    end;
    if command = RELEASE then
      released := true;
      job_open := false;
      may_old_tree := false;
    end;
  end;

  -- RESETS AND REGISTER WRITES
  switch command
  case CORE_RESET:
    cover "a core reset during a job" running;
    in_reset := true;
    reset_core();
  case CORE_RESET_END:
    in_reset := false;
  case CFG_RESET:
    -- The saved region and job-open survive a cfg reset alone. They are
    -- cleared only when the core is in reset too, as at power-up.
    outside := WAIT;
    released := false;
    if FAULT = BOUNDS_FROM_REGISTER then
      base_moved := true;
    end;
    -- After both resets the block has forgotten the region, so software
    -- keeps OLD_TREE clear and names no key for it in FENCE_BELOW or
    -- FENCE_ABOVE.
    if in_reset & started then
      forgotten := true;
      may_old_tree := false;
    end;
    if in_reset | FAULT = CFG_RESET_CLEARS_REGION then
      bounds_saved := false;
      job_open := false;
    end;
  case SET_OUTSIDE_OLD:
    outside := OLD;
  case MOVE_BASE:
    base_moved := true;
  else
  endswitch;
end;
end;

ruleset guard: Guard do
startstate "after both resets"
begin
  fence_guard := guard;
  outside := WAIT;
  base_moved := false;
  bounds_saved := false;
  job_open := false;
  may_old_tree := true;
  started := false;
  forgotten := false;

  in_reset := false;
  running := false;
  stopping := false;
  done := false;
  released := false;
  undefine old_tree;
  claimed := 0;
  issued := 0;
  reading := 0;
  received := 0;
  for g: Group do
    undefine countdown[g];
  end;
  parent := NOT_WRITTEN;
  for i: Stage do
    pipe[i].valid := false;
    undefine pipe[i].group;
    undefine pipe[i].answer;
    undefine pipe[i].slot;
  end;

  for s: Slot do
    access[s].phase := FREE;
    undefine access[s].group;
    undefine access[s].answer;
    undefine access[s].age;
  end;

  old_tree_whole := true;
  new_tree_whole := false;
end;
end;

invariant "reads follow claims"
  issued <= claimed & claimed - issued <= LEAD;

invariant "released only with the new tree whole"
  released -> (!running & new_tree_whole);

invariant "unclaimed leaves answered OLD keep their old path"
  running -> ((old_tree & claimed < GROUPS) -> old_tree_whole);

liveness "the region can be released"
  released;

liveness "inline accesses can drain"
  forall s: Slot do access[s].phase = FREE end;
