-- SIZES

const
  BANKS : 2;                        -- one bank in each of two bank groups
  ROWS : 2;
  ROW_GROUPS : 2;
  ENTRIES : 3;
  TAGS : 4;                         -- every entry and the input FIFO
  STORE_DEPTH : 2;
  WR_HIGH : 2;
  WR_LOW : 1;
  WR_AGE : 2;
  RD_STARVE : 2;
  ROW_WAIT : 1;
  TURNAROUND : 2;
  OVERTAKE_LIMIT : 16;
  IDLE_LIMIT : 8;
  MUTATION : 0;                     -- 0 is the design, see README.rst

type
  bank_index : 0..BANKS-1;
  row_index : 0..ROWS-1;
  group_id : scalarset(ROW_GROUPS);
  entry_id : scalarset(ENTRIES);
  tag_id : scalarset(TAGS);
  order_index : 0..ROW_GROUPS-1;
  entry_count : 0..ENTRIES;
  direction : enum { READ, WRITE };
  store_operation : enum { WRITE_ENTRY, WRITE_LINK, READ_ENTRY, RELEASE };

  link_field : record
    valid : boolean;
    next : entry_id;
    dir : direction;
  end;

  entry_word : record
    used : boolean;
    tag : tag_id;
    dir : direction;
    link : link_field;
  end;

  row_group : record
    valid : boolean;
    bank : bank_index;
    row : row_index;
    head : entry_id;
    tail : entry_id;
    count : entry_count;
    head_dir : direction;
    read_held : boolean;            -- a read joined the list since it started
  end;

  -- MESSAGES

  request : record
    valid : boolean;
    bank : bank_index;
    row : row_index;
    dir : direction;
    tag : tag_id;
  end;

  store_request : record
    operation : store_operation;
    entry : entry_id;
    tag : tag_id;
    dir : direction;
    link : link_field;
    group : group_id;
  end;

  pick_request : record
    valid : boolean;
    group : group_id;
  end;

  entry_data : record
    valid : boolean;
    group : group_id;
    entry : entry_id;
    word : entry_word;
  end;

  unlink_request : record
    valid : boolean;
    group : group_id;
    link : link_field;
  end;

  -- UNIT STATE

  pending_unlink : record
    valid : boolean;
    group : group_id;
    head : entry_id;
    patch : link_field;
  end;

  group_slot : record
    valid : boolean;
    group : group_id;
  end;

  bank_state : record
    open : boolean;
    row : row_index;
    served : boolean;                -- a column command since the activate
  end;

  -- REFERENCE RECORDS

  request_record : record
    used : boolean;
    queued : boolean;
    bank : bank_index;
    row : row_index;
    dir : direction;
    has_prior : boolean;
    prior : tag_id;
  end;

  retiring_request : record
    valid : boolean;
    tag : tag_id;
  end;

  watched_request : record
    active : boolean;
    tag : tag_id;
    overtaken : 0..OVERTAKE_LIMIT;
  end;

-- STATE

var
  -- input FIFO to the row-group table
  input : request;

  -- row-group table
  groups : array [group_id] of row_group;
  free : array [entry_id] of boolean;
  age_order : array [order_index] of group_slot;
  pending : pending_unlink;

  -- entry store and its request queue
  store : array [entry_id] of entry_word;
  store_queue : array [0..STORE_DEPTH-1] of store_request;
  store_count : 0..STORE_DEPTH;

  -- picker messages
  pick_channel : pick_request;
  data_channel : entry_data;
  unlink_channel : unlink_request;

  -- pickers and phase control
  phase : direction;
  issued : boolean;                 -- a column command in this phase
  batch : entry_count;              -- requests of a limit's batch still to issue
  age_count : 0..WR_AGE;
  starve_count : 0..RD_STARVE;
  wait_count : array [group_id] of 0..ROW_WAIT;
  reserved : array [bank_index] of group_slot;
  banks : array [bank_index] of bank_state;
  last_dir : direction;
  last_bank : bank_index;
  turnaround : 0..TURNAROUND;      -- cycles before the other direction
  picking : boolean;
  idle_actions : 0..IDLE_LIMIT;

  -- reference state, not part of the design
  requests : array [tag_id] of request_record;
  retiring : retiring_request;      -- issued, entry not yet released
  watch : watched_request;
  closed : boolean;

-- HELPERS

procedure clear_input();
begin
  undefine input;
  input.valid := false;
end;

procedure send_store(operation : store_operation; entry : entry_id);
begin
  assert store_count < STORE_DEPTH "entry store queue overflow";
  undefine store_queue[store_count];
  store_queue[store_count].operation := operation;
  store_queue[store_count].entry := entry;
  store_count := store_count + 1;
end;

function queued(dir : direction) : entry_count;
var
  count : entry_count;
begin
  count := 0;
  for tag : tag_id do
    if requests[tag].used & requests[tag].queued then
      if requests[tag].dir = dir then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function row_holds_list(bank : bank_index; row : row_index) : boolean;
begin
  return exists group : group_id do
    groups[group].valid & groups[group].bank = bank & groups[group].row = row
  end;
end;

function waiting_on(group : group_id) : boolean;
var
  bank : bank_index;
begin
  if !groups[group].valid then
    return false;
  end;
  bank := groups[group].bank;
  return banks[bank].open & banks[bank].row != groups[group].row;
end;

-- A list counts its wait only once the open row has issued, so that every
-- activate is followed by a column command even when row_wait is short.
function counts_wait(group : group_id) : boolean;
begin
  if !waiting_on(group) then
    return false;
  end;
  return banks[groups[group].bank].served | MUTATION = 6;
end;

function closing(bank : bank_index) : boolean;
begin
  return exists group : group_id do
    counts_wait(group) & groups[group].bank = bank & wait_count[group] = ROW_WAIT
  end;
end;

function row_open_for(group : group_id) : boolean;
var
  bank : bank_index;
begin
  bank := groups[group].bank;
  return banks[bank].open & banks[bank].row = groups[group].row & !closing(bank);
end;

function bank_free_for(group : group_id) : boolean;
var
  bank : bank_index;
begin
  bank := groups[group].bank;
  if reserved[bank].valid then
    if reserved[bank].group != group then
      return false;
    end;
  end;
  if !banks[bank].open then
    return true;
  end;
  return banks[bank].row != groups[group].row &
         (!row_holds_list(bank, banks[bank].row) | closing(bank));
end;

function activatable(group : group_id) : boolean;
begin
  return !banks[groups[group].bank].open & bank_free_for(group);
end;

function timers_allow(dir : direction) : boolean;
begin
  return dir = last_dir | turnaround = 0;
end;

function eligible(group : group_id) : boolean;
begin
  return groups[group].valid & groups[group].head_dir = phase &
         row_open_for(group) & timers_allow(phase);
end;

-- The escape rule counts a list whose row is open or whose bank could be
-- opened, and ignores column timers.
function could_issue(dir : direction) : boolean;
begin
  return exists group : group_id do
    groups[group].valid & groups[group].head_dir = dir &
    (row_open_for(group) | bank_free_for(group)) &
    (MUTATION != 2 | (row_open_for(group) & timers_allow(dir)))
  end;
end;

function tag_free(tag : tag_id) : boolean;
begin
  if retiring.valid then
    if retiring.tag = tag then
      return false;
    end;
  end;
  return !requests[tag].used;
end;

function input_hits() : boolean;
begin
  return exists group : group_id do
    groups[group].valid & groups[group].bank = input.bank & groups[group].row = input.row
  end;
end;

function insert_possible() : boolean;
begin
  return (exists entry : entry_id do free[entry] end) &
         (input_hits() | exists group : group_id do !groups[group].valid end);
end;

-- INPUT

-- Three rows are enough for a row conflict and a second bank group.
ruleset bank : bank_index; row : row_index; dir : direction; watched : boolean do
rule "request arrives"
  (bank = 0 | row = 0) & store_count = 0 &
  !closed & !input.valid & (!watched | !watch.active) &
  exists tag : tag_id do tag_free(tag) end
==>
var
  tag : tag_id;
  found : boolean;
begin
  found := false;
  for candidate : tag_id do
    if !found & tag_free(candidate) then
      found := true;
      tag := candidate;
    end;
  end;
  requests[tag].used := true;
  requests[tag].queued := false;
  requests[tag].bank := bank;
  requests[tag].row := row;
  requests[tag].dir := dir;
  requests[tag].has_prior := false;
  for other : tag_id do
    if other != tag & requests[other].used then
      if requests[other].bank = bank & requests[other].row = row then
        if !exists later : tag_id do
             requests[later].used & requests[later].has_prior & requests[later].prior = other
           end then
          requests[tag].has_prior := true;
          requests[tag].prior := other;
        end;
      end;
    end;
  end;
  if watched then
    watch.active := true;
    watch.tag := tag;
    watch.overtaken := 0;
  end;
  input.valid := true;
  input.bank := bank;
  input.row := row;
  input.dir := dir;
  input.tag := tag;
end;
end;

-- Once arrivals stop the liveness property takes over from the watch.
rule "arrivals stop"
  !closed & !picking & store_count = 0
==>
begin
  closed := true;
  undefine watch;
  watch.active := false;
end;

-- ROW-GROUP TABLE

ruleset entry : entry_id; new_group : group_id do
rule "table inserts a request"
  input.valid & free[entry] & store_count = 0 &
  (input_hits() | !groups[new_group].valid)
==>
var
  hit : boolean;
  group : group_id;
  tail : entry_id;
  slot : order_index;
begin
  hit := false;
  for candidate : group_id do
    if groups[candidate].valid then
      if groups[candidate].bank = input.bank & groups[candidate].row = input.row then
        hit := true;
        group := candidate;
      end;
    end;
  end;

  send_store(WRITE_ENTRY, entry);
  store_queue[store_count - 1].tag := input.tag;
  store_queue[store_count - 1].dir := input.dir;
  free[entry] := false;

  if hit then
    tail := groups[group].tail;
    send_store(WRITE_LINK, tail);
    store_queue[store_count - 1].link.valid := true;
    store_queue[store_count - 1].link.next := entry;
    store_queue[store_count - 1].link.dir := input.dir;
    if pending.valid & MUTATION != 1 then
      -- The picker read this head before the link was written, so the
      -- unlink takes the link from here.
      if pending.group = group & pending.head = tail then
        pending.patch.valid := true;
        pending.patch.next := entry;
        pending.patch.dir := input.dir;
      end;
    end;
    groups[group].tail := entry;
    groups[group].count := groups[group].count + 1;
    if input.dir = READ then
      groups[group].read_held := true;
    end;
  else
    groups[new_group].valid := true;
    groups[new_group].bank := input.bank;
    groups[new_group].row := input.row;
    groups[new_group].head := entry;
    groups[new_group].tail := entry;
    groups[new_group].count := 1;
    groups[new_group].head_dir := input.dir;
    groups[new_group].read_held := input.dir = READ;
    slot := 0;
    while age_order[slot].valid do
      slot := slot + 1;
    end;
    age_order[slot].valid := true;
    age_order[slot].group := new_group;
  end;

  requests[input.tag].queued := true;
  clear_input();
end;
end;

rule "table takes a pick"
  pick_channel.valid & store_count = 0
==>
var
  group : group_id;
begin
  group := pick_channel.group;
  assert groups[group].valid "pick of a free row group";
  assert !pending.valid "pick while an unlink is pending";
  pending.valid := true;
  pending.group := group;
  pending.head := groups[group].head;
  pending.patch.valid := false;
  send_store(READ_ENTRY, groups[group].head);
  store_queue[store_count - 1].group := group;
  undefine pick_channel;
  pick_channel.valid := false;
end;

rule "table takes an unlink"
  unlink_channel.valid & store_count = 0
==>
var
  group : group_id;
  head : entry_id;
  link : link_field;
  slot : order_index;
begin
  group := unlink_channel.group;
  assert pending.valid "unlink without a pick";
  assert pending.group = group "unlink of another list";
  head := pending.head;
  link := unlink_channel.link;
  if !link.valid & pending.patch.valid then
    link := pending.patch;
    cover "unlink takes the link of a later insert" true;
  end;

  if groups[group].count = 1 then
    assert !link.valid "last entry has a successor";
    undefine groups[group];
    groups[group].valid := false;
    wait_count[group] := 0;
    for bank : bank_index do
      if reserved[bank].valid then
        if reserved[bank].group = group then
          undefine reserved[bank];
          reserved[bank].valid := false;
        end;
      end;
    end;
    for index : order_index do
      if age_order[index].valid then
        if age_order[index].group = group then
          slot := index;
        end;
      end;
    end;
    while slot < ROW_GROUPS - 1 do
      age_order[slot] := age_order[slot + 1];
      slot := slot + 1;
    end;
    undefine age_order[ROW_GROUPS - 1];
    age_order[ROW_GROUPS - 1].valid := false;
  else
    assert link.valid "unlink found no successor";
    groups[group].head := link.next;
    groups[group].head_dir := link.dir;
    groups[group].count := groups[group].count - 1;
  end;

  free[head] := true;
  send_store(RELEASE, head);
  undefine pending;
  pending.valid := false;
  undefine unlink_channel;
  unlink_channel.valid := false;
  undefine retiring;
  retiring.valid := false;
  picking := false;
end;

-- ENTRY STORE

-- The store serves its queue before any other unit acts. Its order is what
-- matters, and the other interleavings only multiply the states.
rule "store serves a request"
  store_count > 0 & (store_queue[0].operation != READ_ENTRY | !data_channel.valid)
==>
var
  message : store_request;
  entry : entry_id;
begin
  message := store_queue[0];
  entry := message.entry;
  for index := 0 to STORE_DEPTH - 2 do
    store_queue[index] := store_queue[index + 1];
  end;
  undefine store_queue[STORE_DEPTH - 1];
  store_count := store_count - 1;

  switch message.operation
  case WRITE_ENTRY:
    assert !store[entry].used "write to an entry in use";
    store[entry].used := true;
    store[entry].tag := message.tag;
    store[entry].dir := message.dir;
    store[entry].link.valid := false;
  case WRITE_LINK:
    assert store[entry].used "link written to a free entry";
    store[entry].link := message.link;
  case READ_ENTRY:
    assert store[entry].used "read of a free entry";
    data_channel.valid := true;
    data_channel.group := message.group;
    data_channel.entry := entry;
    data_channel.word := store[entry];
  case RELEASE:
    assert store[entry].used "release of a free entry";
    undefine store[entry];
    store[entry].used := false;
  end;
end;

-- PICKERS

-- One rule is one cycle of phase control, column picker and row picker. A
-- pick completes before the next cycle, so the pipeline is not modelled here.
rule "picker cycle"
  !picking & store_count = 0 & !(input.valid & insert_possible())
==>
var
  writes : entry_count;
  reads : entry_count;
  changed : boolean;
  held : boolean;
  batched : boolean;
  escape : boolean;
  table_wait : boolean;
  chosen : group_slot;
  row_command : boolean;
  group : group_id;
begin
  writes := queued(WRITE);
  reads := queued(READ);
  cover "input waits for a full table" input.valid;
  -- an input for a new list that finds no free row group, with an entry
  -- free and a list of writes only that a write phase can drain
  table_wait := input.valid & !input_hits() &
                (exists entry : entry_id do free[entry] end) &
                !(exists group : group_id do !groups[group].valid end) &
                (exists group : group_id do groups[group].valid & !groups[group].read_held end);

  -- phase
  -- A phase ends by a watermark or a limit only once it has issued, because
  -- a turnaround can otherwise use up a phase as short as the limits allow.
  -- A phase started by a limit also serves the requests of its direction
  -- queued at its start, a read batch for at most RD_STARVE cycles. The
  -- escape rule ends a phase at any time. An input that waits for a free
  -- row group, while a list holds only writes, starts a write phase like
  -- the high watermark, and the low watermark does not end a write phase
  -- while it waits. A write phase that begins while an input waits takes a
  -- batch as one started by age does.
  changed := false;
  held := !issued & MUTATION != 4;
  batched := batch > 0;
  if phase = READ then
    escape := !could_issue(READ) & could_issue(WRITE);
    cover "read phase held until it issues" held & writes >= WR_HIGH;
    cover "read phase escapes" escape;
    cover "read batch holds off the high watermark" !held & batched & writes >= WR_HIGH;
    if !held & !batched & (writes >= WR_HIGH | age_count = WR_AGE | table_wait) then
      cover "write phase started by age" writes < WR_HIGH & !table_wait;
      cover "write phase started by a waiting input" writes < WR_HIGH & age_count < WR_AGE;
      phase := WRITE;
      changed := true;
    elsif escape & MUTATION != 3 then
      phase := WRITE;
      changed := true;
    elsif batch > 0 & starve_count = RD_STARVE then
      batch := 0;
    end;
    if changed then
      batch := (age_count = WR_AGE | table_wait) ? writes : 0;
    end;
  else
    escape := !could_issue(WRITE) & could_issue(READ);
    cover "write phase held until it issues" held & writes <= WR_LOW;
    cover "write phase escapes" escape;
    cover "write batch holds off the low watermark" !held & batched & writes <= WR_LOW;
    cover "write phase held by a waiting input" !held & !batched & writes <= WR_LOW & table_wait;
    if !held & (starve_count = RD_STARVE | (!batched & writes <= WR_LOW & !table_wait)) then
      cover "write phase ended by read starvation" writes > WR_LOW;
      phase := READ;
      changed := true;
    elsif escape & MUTATION != 3 then
      phase := READ;
      changed := true;
    end;
    if changed then
      batch := (starve_count = RD_STARVE) ? reads : 0;
    end;
  end;
  if changed then
    issued := false;
    starve_count := 0;
  end;

  -- column pick
  undefine chosen;
  chosen.valid := false;
  for index : order_index do
    if !chosen.valid & age_order[index].valid then
      group := age_order[index].group;
      if eligible(group) & groups[group].bank != last_bank then
        chosen := age_order[index];
      end;
    end;
  end;
  for index : order_index do
    if !chosen.valid & age_order[index].valid then
      if eligible(age_order[index].group) then
        chosen := age_order[index];
      end;
    end;
  end;
  if chosen.valid then
    pick_channel.valid := true;
    pick_channel.group := chosen.group;
    picking := true;
  end;

  -- row command
  row_command := false;
  for bank : bank_index do
    if !row_command & closing(bank) & MUTATION != 5 then
      cover "row closed after row_wait" true;
      row_command := true;
      for index : order_index do
        if !reserved[bank].valid & age_order[index].valid then
          group := age_order[index].group;
          if counts_wait(group) & groups[group].bank = bank & wait_count[group] = ROW_WAIT then
            reserved[bank] := age_order[index];
          end;
        end;
      end;
      banks[bank].open := false;
      undefine banks[bank].row;
      undefine banks[bank].served;
    end;
  end;
  -- The activate goes to a list that row_wait closed a bank for, then to a
  -- list of the phase, then to any list, the oldest first in each set.
  for pass := 0 to 2 do
    for index : order_index do
      if !row_command & age_order[index].valid then
        group := age_order[index].group;
        if activatable(group) &
           (pass = 2 | (pass = 1 & groups[group].head_dir = phase) | reserved[groups[group].bank].valid) then
          cover "activate passes over an older list" pass = 1 & index > 0 & activatable(age_order[0].group);
          row_command := true;
          banks[groups[group].bank].open := true;
          banks[groups[group].bank].row := groups[group].row;
          banks[groups[group].bank].served := false;
          undefine reserved[groups[group].bank];
          reserved[groups[group].bank].valid := false;
        end;
      end;
    end;
  end;
  for bank : bank_index do
    if !row_command & banks[bank].open then
      if !row_holds_list(bank, banks[bank].row) &
         exists other : group_id do groups[other].valid & groups[other].bank = bank end then
        row_command := true;
        banks[bank].open := false;
        undefine banks[bank].row;
        undefine banks[bank].served;
      end;
    end;
  end;

  -- timers
  if writes = 0 then
    age_count := 0;
  elsif age_count < WR_AGE then
    age_count := age_count + 1;
  end;
  -- A read phase needs the count only for its batch.
  if reads = 0 | (phase = READ & batch = 0) then
    starve_count := 0;
  elsif starve_count < RD_STARVE then
    starve_count := starve_count + 1;
  end;
  for other : group_id do
    if !waiting_on(other) then
      wait_count[other] := 0;
    elsif counts_wait(other) & wait_count[other] < ROW_WAIT & MUTATION != 5 then
      wait_count[other] := wait_count[other] + 1;
    end;
  end;
  if turnaround > 0 then
    turnaround := turnaround - 1;
  end;
  -- The last direction counts only inside the turnaround.
  if turnaround = 0 then
    last_dir := READ;
  end;

  if !chosen.valid & (row_command | changed) then
    assert idle_actions < IDLE_LIMIT "rows or phases change without a column command";
    idle_actions := idle_actions + 1;
  end;
end;

rule "column command issues"
  data_channel.valid & store_count = 0
==>
var
  group : group_id;
  word : entry_word;
  tag : tag_id;
  bank : bank_index;
begin
  group := data_channel.group;
  word := data_channel.word;
  tag := word.tag;
  bank := groups[group].bank;
  assert picking & pending.valid & pending.group = group "entry data without a pick";

  -- DRAM rules
  assert banks[bank].open & banks[bank].row = groups[group].row "column command to a closed row";
  assert word.dir = phase "column command outside its phase";
  assert word.dir = last_dir | turnaround = 0 "column command inside the turnaround time";

  -- request checks
  assert requests[tag].used & requests[tag].queued "command for a request that is not queued";
  assert requests[tag].bank = bank & requests[tag].row = groups[group].row "command on the wrong row";
  assert requests[tag].dir = word.dir "command with the wrong direction";
  assert !requests[tag].has_prior "request issued before an older one to its row";
  for other : tag_id do
    if requests[other].used & requests[other].has_prior then
      if requests[other].prior = tag then
        requests[other].has_prior := false;
        undefine requests[other].prior;
      end;
    end;
  end;
  undefine requests[tag];
  requests[tag].used := false;
  retiring.valid := true;
  retiring.tag := tag;

  if watch.active then
    if watch.tag = tag then
      undefine watch;
      watch.active := false;
    else
      assert watch.overtaken < OVERTAKE_LIMIT "a request is overtaken without limit";
      watch.overtaken := watch.overtaken + 1;
    end;
  end;

  -- scheduler state
  if word.dir = WRITE then
    age_count := 0;
  end;
  issued := true;
  if batch > 0 then
    batch := batch - 1;
  end;
  banks[bank].served := true;
  last_dir := word.dir;
  last_bank := bank;
  turnaround := TURNAROUND;
  idle_actions := 0;

  unlink_channel.valid := true;
  unlink_channel.group := group;
  unlink_channel.link := word.link;
  undefine data_channel;
  data_channel.valid := false;
end;

-- RESET

startstate "reset"
begin
  clear_input();
  undefine groups;
  for group : group_id do
    groups[group].valid := false;
    wait_count[group] := 0;
  end;
  for entry : entry_id do
    free[entry] := true;
  end;
  undefine age_order;
  for index : order_index do
    age_order[index].valid := false;
  end;
  undefine pending;
  pending.valid := false;
  undefine store;
  for entry : entry_id do
    store[entry].used := false;
  end;
  undefine store_queue;
  store_count := 0;
  undefine pick_channel;
  pick_channel.valid := false;
  undefine data_channel;
  data_channel.valid := false;
  undefine unlink_channel;
  unlink_channel.valid := false;
  phase := READ;
  issued := false;
  batch := 0;
  age_count := 0;
  starve_count := 0;
  undefine reserved;
  undefine banks;
  for bank : bank_index do
    reserved[bank].valid := false;
    banks[bank].open := false;
  end;
  last_dir := READ;
  last_bank := 0;
  turnaround := 0;
  picking := false;
  idle_actions := 0;
  undefine requests;
  for tag : tag_id do
    requests[tag].used := false;
  end;
  undefine retiring;
  retiring.valid := false;
  undefine watch;
  watch.active := false;
  closed := false;
end;

-- CHECKS

-- The entry as it will be once the store has served its queue.
function view(entry : entry_id) : entry_word;
var
  word : entry_word;
begin
  word := store[entry];
  for index := 0 to STORE_DEPTH - 1 do
    if index < store_count then
      if store_queue[index].entry = entry then
        if store_queue[index].operation = WRITE_ENTRY then
          word.used := true;
          word.tag := store_queue[index].tag;
          word.dir := store_queue[index].dir;
          undefine word.link;
          word.link.valid := false;
        elsif store_queue[index].operation = WRITE_LINK then
          word.link := store_queue[index].link;
        elsif store_queue[index].operation = RELEASE then
          undefine word;
          word.used := false;
        end;
      end;
    end;
  end;
  return word;
end;

function owned_once() : boolean;
var
  holders : array [entry_id] of 0..ROW_GROUPS;
  cursor : entry_id;
  word : entry_word;
  steps : entry_count;
begin
  for entry : entry_id do
    holders[entry] := 0;
  end;
  for group : group_id do
    if groups[group].valid then
      cursor := groups[group].head;
      holders[cursor] := holders[cursor] + 1;
      steps := 1;
      while steps < groups[group].count do
        word := view(cursor);
        if !word.used then
          return false;
        end;
        if !word.link.valid then
          return false;
        end;
        cursor := word.link.next;
        if holders[cursor] = ROW_GROUPS then
          return false;
        end;
        holders[cursor] := holders[cursor] + 1;
        steps := steps + 1;
      end;
    end;
  end;
  for entry : entry_id do
    if holders[entry] != (free[entry] ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

function well_formed(group : group_id) : boolean;
var
  cursor : entry_id;
  word : entry_word;
  steps : entry_count;
begin
  if groups[group].count = 0 then
    return false;
  end;
  cursor := groups[group].head;
  word := view(cursor);
  if !word.used then
    return false;
  end;
  if word.dir != groups[group].head_dir then
    return false;
  end;
  steps := 1;
  while steps < groups[group].count do
    if !word.link.valid then
      return false;
    end;
    cursor := word.link.next;
    word := view(cursor);
    if !word.used then
      return false;
    end;
    steps := steps + 1;
  end;
  return cursor = groups[group].tail & !word.link.valid;
end;

function held_once(tag : tag_id) : boolean;
var
  count : 0..TAGS;
  word : entry_word;
begin
  count := 0;
  if input.valid then
    if input.tag = tag then
      count := count + 1;
    end;
  end;
  for entry : entry_id do
    if !free[entry] & !(retiring.valid & pending.head = entry) then
      word := view(entry);
      if word.used then
        if word.tag = tag then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count = 1;
end;

invariant "every entry is free or in exactly one list"
  owned_once();

invariant "lists end at their tail with the stated count"
  forall group : group_id do
    groups[group].valid -> well_formed(group)
  end;

invariant "one row group per bank and row"
  forall first : group_id do
    forall second : group_id do
      (first != second & groups[first].valid & groups[second].valid) ->
        !(groups[first].bank = groups[second].bank & groups[first].row = groups[second].row)
    end
  end;

invariant "every queued request is held exactly once"
  forall tag : tag_id do
    requests[tag].used -> held_once(tag)
  end;

-- Without arrivals every issue shortens the queue, so a command that can
-- always still issue drains it.
liveness "every queued request issues once arrivals stop"
  !closed | data_channel.valid |
  forall tag : tag_id do
    !requests[tag].used
  end;
