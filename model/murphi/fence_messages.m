const
  GROUPS: 2;                     -- leaf groups of the region, under one ancestor
  COMMANDS: 2;                   -- commands crossing to the core at once

  -- FAULTS
  -- The design is FAULT 0. Every other value puts back one rule that the
  -- design rejects, so that the model shows its counterexample.
  FAULT: 0;
  GUARD_FROM_CLAIM: 1;           -- guard blind to an answer still in flight at the claim
  RELEASE_AT_COMPLETION: 2;      -- region answers NEW as soon as the job completes
  FABRIC_KEEPS_TRANSFERS: 3;     -- fabric port not reset with the core
  NO_DRAIN: 4;                   -- job ends at ABORT or error without draining

type
  Group: 0..GROUPS - 1;
  Count: 0..GROUPS;
  Depth: 0..COMMANDS;
  Version: 0..1;                 -- leaf counter, modulo 2
  Key: enum { OLD_KEY, NEW_KEY };
  Answer: enum { WAIT, OLD, NEW };
  Command: enum { START, START_OLD_TREE, ABORT, RELEASE };
  Software: enum { SW_IDLE, SW_BUSY, SW_DONE, SW_ROOT_SET };
  Inline: enum { IE_IDLE, IE_ASKING, IE_READING, IE_WRITING };
  ParentWrite: enum { NOT_WRITTEN, WRITING, WRITTEN };
  Covers: array [Group] of Version;

  Node: record
    key: Key;
    covers: Covers;
  end;

  ReadData: record
    group: Group;
    version: Version;
    failed: boolean;
  end;

var
  -- SOFTWARE AND CONFIGURATION DOMAIN
  software: Software;
  may_old_tree: boolean;         -- software sets OLD_TREE only before a release
  aborted: boolean;              -- software wrote ABORT for this job
  job_open: boolean;
  commands: array [1..COMMANDS] of Command;
  command_count: Depth;

  -- CORE DOMAIN
  running: boolean;
  stopping: boolean;
  done: boolean;
  released: boolean;
  old_tree: boolean;
  claimed: Count;
  issued: Count;
  reading: Count;
  received: Count;
  held: array [Group] of boolean;  -- read waits for an inline access
  digest: Covers;
  parent: ParentWrite;
  root: Covers;

  -- FENCE PORT
  query_valid: boolean;
  query_group: Group;
  answer_valid: boolean;
  answer: Answer;

  -- AXI4 BETWEEN THE MASTER AND THE FABRIC
  read_requests: array [1..GROUPS] of Group;
  read_request_count: Count;
  read_data: array [1..GROUPS] of ReadData;
  read_data_count: Count;
  write_valid: boolean;
  write_covers: Covers;
  response_valid: boolean;
  response_error: boolean;

  -- INLINE ENGINE
  inline: Inline;
  inline_group: Group;
  inline_key: Key;
  inline_version: Version;       -- leaf counter it writes
  leaf_write: boolean;           -- write outstanding
  node_write: boolean;
  node_value: Covers;
  old_root: Covers;
  new_root: Covers;
  new_root_valid: boolean;

  -- MEMORY
  leaf: array [Group] of Version;
  node: Node;

-- CROSSING QUEUE
procedure push_command(c: Command);
begin
  assert command_count < COMMANDS "command queue overflow";
  command_count := command_count + 1;
  commands[command_count] := c;
end;

procedure pop_command();
begin
  for i: 1..COMMANDS - 1 do
    if i < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  undefine commands[command_count];
  command_count := command_count - 1;
end;

function start_pending(): boolean;
begin
  return exists i: 1..COMMANDS do
    i <= command_count & (commands[i] = START | commands[i] = START_OLD_TREE)
  end;
end;

-- ANSWER TABLE
function verdict(g: Group): Answer;
begin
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

-- OWNERSHIP
function inline_keyed(g: Group): boolean;
begin
  if inline = IE_READING | inline = IE_WRITING then
    return inline_group = g;
  end;
  return false;
end;

function answer_keyed(g: Group): boolean;
begin
  if answer_valid & inline = IE_ASKING then
    return inline_group = g & answer != WAIT;
  end;
  return false;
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
  for g: Group do
    held[g] := false;
    undefine digest[g];
  end;
  parent := NOT_WRITTEN;
end;

procedure clear_master_port();
begin
  for i: 1..GROUPS do
    undefine read_requests[i];
    undefine read_data[i];
  end;
  read_request_count := 0;
  read_data_count := 0;
  write_valid := false;
  for g: Group do
    undefine write_covers[g];
  end;
  response_valid := false;
  undefine response_error;
end;

procedure finish_inline();
begin
  held[inline_group] := false;
  inline := IE_IDLE;
  undefine inline_group;
  undefine inline_key;
  undefine inline_version;
  for g: Group do
    undefine node_value[g];
  end;
end;

procedure complete_job();
begin
  root := digest;
  end_job();
  done := true;
  if FAULT = RELEASE_AT_COMPLETION then
    released := true;
  end;
end;

-- SOFTWARE
ruleset with_old_tree: boolean do
rule "software writes START"
  software = SW_IDLE & command_count < COMMANDS & (with_old_tree -> may_old_tree)
==>
begin
  -- OLD_TREE is masked while an earlier job is still open.
  cover "a restart asks for OLD_TREE" with_old_tree & job_open;
  if with_old_tree & !job_open then
    push_command(START_OLD_TREE);
  else
    push_command(START);
  end;
  job_open := true;
  aborted := false;
  software := SW_BUSY;
end;
end;

rule "software writes ABORT"
  software = SW_BUSY & !aborted & command_count < COMMANDS
==>
begin
  push_command(ABORT);
  aborted := true;
end;

rule "software sees the job end"
  software = SW_BUSY & !running & !start_pending()
==>
begin
  if done then
    software := SW_DONE;
  else
    software := SW_IDLE;
  end;
  aborted := false;
end;

rule "software installs the root"
  software = SW_DONE & done
==>
begin
  new_root := root;
  new_root_valid := true;
  software := SW_ROOT_SET;
end;

rule "software sees DONE cleared"
  (software = SW_DONE | software = SW_ROOT_SET) & !done & !released
==>
begin
  software := SW_IDLE;
end;

rule "software writes RELEASE"
  software = SW_ROOT_SET & command_count < COMMANDS
==>
begin
  push_command(RELEASE);
  may_old_tree := false;
  software := SW_IDLE;
end;

-- COMMANDS IN THE CORE
rule "core takes a command"
  command_count > 0
==>
begin
  switch commands[1]
  case START, START_OLD_TREE:
    if running then
      error "START reached a running job";
    end;
    running := true;
    old_tree := commands[1] = START_OLD_TREE;
    done := false;
    released := false;
    undefine root;
  case ABORT:
    if running & !stopping then
      stopping := true;
      if FAULT = NO_DRAIN then
        end_job();
      end;
    end;
  case RELEASE:
    if !running & done & !released then
      released := true;
      job_open := false;
    end;
  endswitch;
  pop_command();
end;

rule "core reset"
  true
==>
begin
  end_job();
  done := false;
  released := false;
  undefine root;
  for i: 1..COMMANDS do
    undefine commands[i];
  end;
  command_count := 0;
  if answer_valid then
    answer := WAIT;
  end;
  if FAULT != FABRIC_KEEPS_TRANSFERS then
    clear_master_port();
  end;
end;

-- AXI MASTER
rule "master claims a group"
  running & !stopping & claimed < GROUPS
==>
begin
  -- The read of a claimed group waits for every inline access that was
  -- answered with a key before the claim could be seen.
  held[claimed] := inline_keyed(claimed)
                   | (FAULT != GUARD_FROM_CLAIM & answer_keyed(claimed));
  cover "a claim waits for an inline access" held[claimed];
  claimed := claimed + 1;
end;

rule "master issues a read"
  running & !stopping & issued < claimed & read_request_count < GROUPS & !held[issued]
==>
begin
  assert !inline_keyed(issued) & !answer_keyed(issued)
    "engine reads a leaf group while an inline access to it is open";
  read_request_count := read_request_count + 1;
  read_requests[read_request_count] := issued;
  issued := issued + 1;
  reading := reading + 1;
end;

rule "master takes read data"
  read_data_count > 0
==>
begin
  if !running | reading = 0 then
    error "read data reached a master that expects none";
  end;
  if read_data[1].failed then
    stopping := true;
  else
    digest[read_data[1].group] := read_data[1].version;
    received := received + 1;
  end;
  reading := reading - 1;
  for i: 1..GROUPS - 1 do
    if i < read_data_count then
      read_data[i] := read_data[i + 1];
    end;
  end;
  undefine read_data[read_data_count];
  read_data_count := read_data_count - 1;
  if stopping & FAULT = NO_DRAIN then
    end_job();
  end;
end;

rule "master writes the ancestor"
  running & !stopping & received = GROUPS & parent = NOT_WRITTEN
==>
begin
  assert !(exists g: Group do inline_keyed(g) | answer_keyed(g) end)
    "engine rewrites the ancestor while an inline access is open";
  write_valid := true;
  write_covers := digest;
  parent := WRITING;
end;

rule "master takes the write response"
  response_valid
==>
begin
  if !running | parent != WRITING then
    error "write response reached a master that expects none";
  end;
  if response_error then
    parent := NOT_WRITTEN;
    stopping := true;
  else
    parent := WRITTEN;
  end;
  response_valid := false;
  undefine response_error;
  if stopping & FAULT = NO_DRAIN then
    end_job();
  end;
end;

rule "job ends"
  running & ((stopping & reading = 0 & parent != WRITING) | (!stopping & parent = WRITTEN))
==>
begin
  if stopping then
    end_job();
  else
    complete_job();
  end;
end;

-- FABRIC
ruleset slverr: boolean do
rule "fabric serves a read"
  read_request_count > 0 & read_data_count < GROUPS
==>
var
  g: Group;
begin
  g := read_requests[1];
  assert !leaf_write | inline_group != g
    "engine reads a leaf while an inline write to it is outstanding";
  read_data_count := read_data_count + 1;
  read_data[read_data_count].group := g;
  read_data[read_data_count].version := leaf[g];
  read_data[read_data_count].failed := slverr;
  for i: 1..GROUPS - 1 do
    if i < read_request_count then
      read_requests[i] := read_requests[i + 1];
    end;
  end;
  undefine read_requests[read_request_count];
  read_request_count := read_request_count - 1;
end;

rule "fabric serves the ancestor write"
  write_valid & !response_valid
==>
begin
  -- An error response may still have written the line.
  assert !node_write "ancestor written by both engines at once";
  node.key := NEW_KEY;
  node.covers := write_covers;
  write_valid := false;
  for g: Group do
    undefine write_covers[g];
  end;
  response_valid := true;
  response_error := slverr;
end;
end;

-- INLINE ENGINE
ruleset g: Group do
rule "inline engine queries"
  inline = IE_IDLE & !query_valid
==>
begin
  query_valid := true;
  query_group := g;
  inline := IE_ASKING;
  inline_group := g;
end;
end;

rule "tracker accepts a query"
  query_valid & !answer_valid
==>
begin
  answer := verdict(query_group);
  answer_valid := true;
  query_valid := false;
  undefine query_group;
end;

rule "inline engine takes the answer"
  answer_valid
==>
begin
  if inline != IE_ASKING then
    error "answer reached an inline engine that asked nothing";
  end;
  switch answer
  case WAIT:
    inline := IE_IDLE;
    undefine inline_group;
  case OLD:
    inline := IE_READING;
    inline_key := OLD_KEY;
  case NEW:
    inline := IE_READING;
    inline_key := NEW_KEY;
  endswitch;
  answer_valid := false;
  undefine answer;
end;

ruleset update: boolean do
rule "inline engine reads and verifies"
  inline = IE_READING
==>
var
  g: Group;
begin
  g := inline_group;
  assert node.key = inline_key "inline engine verifies against a tree under the other key";
  assert node.covers[g] = leaf[g] "ancestor does not cover the leaf counter (lost update)";
  if inline_key = OLD_KEY then
    assert node.covers = old_root "old root does not match the ancestor";
  else
    assert new_root_valid & node.covers = new_root "new root does not match the ancestor";
  end;
  cover "inline update under the old key" update & inline_key = OLD_KEY;
  cover "inline update under the new key" update & inline_key = NEW_KEY;
  if update then
    inline_version := 1 - leaf[g];
    node_value := node.covers;
    node_value[g] := inline_version;
    if inline_key = OLD_KEY then
      old_root := node_value;
    else
      new_root := node_value;
    end;
    leaf_write := true;
    node_write := true;
    inline := IE_WRITING;
  else
    finish_inline();
  end;
end;
end;

rule "fabric serves the inline leaf write"
  leaf_write
==>
begin
  leaf[inline_group] := inline_version;
  leaf_write := false;
end;

rule "fabric serves the inline ancestor write"
  node_write
==>
begin
  assert node.key = inline_key "inline engine writes an ancestor rewritten under the other key";
  assert !write_valid "ancestor written by both engines at once";
  node.covers := node_value;
  node_write := false;
end;

rule "inline access completes"
  inline = IE_WRITING & !leaf_write & !node_write
==>
begin
  finish_inline();
end;

startstate "after both resets"
begin
  software := SW_IDLE;
  may_old_tree := true;
  aborted := false;
  job_open := false;
  for i: 1..COMMANDS do
    undefine commands[i];
  end;
  command_count := 0;

  running := false;
  done := false;
  released := false;
  end_job();
  undefine root;

  query_valid := false;
  undefine query_group;
  answer_valid := false;
  undefine answer;
  clear_master_port();

  inline := IE_IDLE;
  undefine inline_group;
  undefine inline_key;
  undefine inline_version;
  leaf_write := false;
  node_write := false;
  for g: Group do
    undefine node_value[g];
    leaf[g] := 0;
    old_root[g] := 0;
    undefine new_root[g];
  end;
  new_root_valid := false;

  node.key := OLD_KEY;
  for g: Group do
    node.covers[g] := 0;
  end;
end;

invariant "released only after completion"
  released -> (!running & done & new_root_valid);

invariant "guard holds only claimed, unread groups"
  forall g: Group do held[g] -> (g >= issued & g < claimed) end;

liveness "the region can be released"
  released;

liveness "the inline engine can finish its access"
  inline = IE_IDLE;
