// Glasgow-PSB reference model
class psb_ref_model;

  // mesh sideband kinds
  localparam int PUSH = 1;
  localparam int REFILL = 2;
  localparam int WRITEBACK = 1;
  localparam int SNOOP_DATA = 2;
  localparam int SNOOP_MISS = 3;
  localparam int REFILL_DATA = 4;
  localparam int REFILL_MISS = 5;
  localparam int CREDIT = 6;

  // load outcomes a directed test may demand
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_MISS = 2;

  // ordering window of the reference order, in core cycles
  localparam int WINDOW = 8;

  // Every push carries a unique id in word 0 of each chunk, so data names its push.
  typedef struct {
    bit [33:0]   line;
    int          consumer;
    int          producer;
    bit [15:0]   utag;
    bit [511:0]  data;
    int          prev;
    int          next;
    int          epoch;
    longint      first;
    longint      accepted;
    longint      settled;
    bit          forwarded;
    bit          given;
    int          given_kind;
    longint      given_at;
    longint      given_request;
  } version_t;

  typedef struct {
    int consumer;
    int newest;
    int settled;
    int oldest;
  } line_t;

  typedef struct {
    bit [33:0] line;
    longint    cycle;
    int        uid;
  } set_push_t;

  typedef struct {
    bit [33:0] line;
    longint    accepted;
  } snoop_t;

  typedef struct {
    bit [33:0] line;
    int        consumer;
    int        node;
    longint    accepted;
    int        expect_uid;
  } refill_t;

  typedef struct {
    bit        is_snoop;
    bit [33:0] line;
    longint    accepted;
    int        expect_uid;
    longint    answered;
  } open_miss_t;

  typedef struct {
    bit [39:0] addr;
    longint    accepted;
    int        floor_uid;
    int        outcome;
  } load_t;

  typedef struct {
    int        consumer;
    bit [33:0] line;
    longint    accepted;
    int        floor_uid;
  } miss_check_t;

  typedef struct {
    int     consumer;
    int     producer;
    int     count;
    longint cycle;
  } credit_event_t;

  typedef struct {
    bit [33:0] line;
    int        kind;
    int        uid;
    longint    cycle;
  } out_record_t;

  longint        now;
  int            epoch;
  int            errors;
  int            max_errors_shown;

  version_t      ver[int];
  line_t         lines[bit [33:0]];
  set_push_t     set_pushes[4][64][$];
  longint        line_requests[bit [33:0]][$];

  snoop_t        snoops[$];
  refill_t       refills[$];
  open_miss_t    open_misses[$];
  load_t         loads[4][$];
  miss_check_t   miss_checks[$];
  int            unpopped[4][$];
  int            lost[4];
  int            next_slot[4];
  int            pending_base[4];

  int            limit[4][64];
  int            forwarded[4][64];
  int            pops[4][64];
  longint        recent_pops[4][64][$];
  int            aged_pops[4][64];
  int            credits[4][64];
  int            usable_credits[4][64];
  credit_event_t credit_events[$];
  int            uncredited;

  int            hits[4];
  int            misses[4];
  int            drop_count;
  int            malformed_count;
  int            overflow_count;
  int            dir_node;
  int            max_hit_latency;
  int            answered_loads;
  int            required_hits;

  bit            mi_held;
  bit [63:0]     mi_side;
  bit [255:0]    mi_data;
  longint        mi_first;
  bit            mo_held;
  bit [63:0]     mo_side;
  bit [255:0]    mo_data;
  longint        mo_first;

  out_record_t   out_log[$];
  bit            last_hit[bit [33:0]];
  longint        number_accepted[8];
  longint        number_freed[8];

  function new();
    errors = 0;
    max_errors_shown = 40;
    epoch = 0;
    core_reset();
  endfunction

  // Line data

  static function bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  static function bit [511:0] make_line(bit [33:0] line, int uid);
    bit [511:0] data;
    bit [31:0] hash;
    for (int k = 0; k < 4; k++) begin
      hash = mix32(32'(uid) * 4 + 32'(k));
      data[128 * k +: 32] = 32'(uid);
      data[128 * k + 32 +: 32] = {2'(k), line[29:0]};
      data[128 * k + 64 +: 32] = {line[33:30], hash[27:0]};
      data[128 * k + 96 +: 32] = mix32(hash ^ 32'h5A5A_3C3C);
    end
    return data;
  endfunction

  // Reporting

  function void fail(string message);
    errors++;
    if (errors <= max_errors_shown) $display("ERROR [%0.1f ns] cycle %0d: %s", $realtime / 1ns, now, message);
    if (errors == max_errors_shown) $display("ERROR further errors are counted, not shown");
  endfunction

  // Count every breach of one field rule, but show only the first few.
  int field_errors[string];

  function void fail_field(string rule, string message);
    if (!field_errors.exists(rule)) field_errors[rule] = 0;
    field_errors[rule]++;
    if (field_errors[rule] <= 3) fail(message);
    else errors++;
    if (field_errors[rule] == 3) $display("ERROR later breaches of rule '%s' are counted, not shown", rule);
  endfunction

  function void bench_fault(string message);
    fail({"bench fault: ", message});
  endfunction

  // Core reset: the stash, rings, counters and registers all return to reset.

  function void core_reset();
    epoch++;
    lines.delete();
    line_requests.delete();
    last_hit.delete();
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 64; s++) set_pushes[c][s].delete();
      loads[c].delete();
      unpopped[c].delete();
      lost[c] = 0;
      next_slot[c] = 0;
      pending_base[c] = -1;
      hits[c] = 0;
      misses[c] = 0;
      for (int p = 0; p < 64; p++) begin
        limit[c][p] = 2;
        forwarded[c][p] = 0;
        pops[c][p] = 0;
        recent_pops[c][p].delete();
        aged_pops[c][p] = 0;
        credits[c][p] = 0;
        usable_credits[c][p] = 0;
      end
    end
    snoops.delete();
    refills.delete();
    open_misses.delete();
    miss_checks.delete();
    credit_events.delete();
    uncredited = 0;
    drop_count = 0;
    malformed_count = 0;
    overflow_count = 0;
    dir_node = 0;
    mi_held = 0;
    mo_held = 0;
    for (int n = 0; n < 8; n++) begin
      number_accepted[n] = -1;
      number_freed[n] = -1;
    end
  endfunction

  function line_t get_line(bit [33:0] line);
    line_t record;
    if (lines.exists(line)) return lines[line];
    record.consumer = -1;
    record.newest = 0;
    record.settled = 0;
    record.oldest = 0;
    lines[line] = record;
    return record;
  endfunction

  // Mesh in

  function void mesh_in(bit [63:0] side, bit [255:0] data);
    int kind;
    bit beat;
    kind = side[2:0];
    beat = side[3];

    // A held first flit pairs only with its own second flit; anything else is
    // handled on its own after the held flit is dropped.
    if (mi_held) begin
      mi_held = 0;
      if (kind == PUSH && beat && side[11:4] == mi_side[11:4] && side[45:12] == mi_side[45:12]) begin
        push_pair(int'(mi_side[9:4]), int'(mi_side[11:10]), mi_side[45:12], mi_side[61:46], {data, mi_data}, mi_first);
        return;
      end
      malformed_count++;
    end
    if (kind == PUSH && !beat) begin
      mi_held = 1;
      mi_side = side;
      mi_data = data;
      mi_first = now;
      return;
    end
    if (kind == REFILL && !beat) begin
      refill_accept(int'(side[11:10]), side[45:12], int'(side[9:4]));
      return;
    end
    malformed_count++;
  endfunction

  // The ingress counter of a pop drops at most WINDOW cycles after the pop.
  function void age_pops(int c, int p);
    while (recent_pops[c][p].size() > 0 && recent_pops[c][p][0] <= now - WINDOW - 1) begin
      void'(recent_pops[c][p].pop_front());
      aged_pops[c][p]++;
    end
  endfunction

  function void push_pair(int p, int c, bit [33:0] line, bit [15:0] utag, bit [511:0] data, longint first);
    version_t v;
    line_t record;
    set_push_t entry;
    int uid;
    int low;
    int high;
    uid = int'(data[31:0]);
    if (ver.exists(uid)) bench_fault($sformatf("push id %0d used twice", uid));
    v.line = line;
    v.consumer = c;
    v.producer = p;
    v.utag = utag;
    v.data = data;
    v.epoch = epoch;
    v.first = first;
    v.accepted = now;
    v.settled = -1;
    v.given = 0;
    v.given_kind = 0;
    v.given_at = -1;
    v.given_request = -1;
    v.prev = 0;
    v.next = 0;

    // credit check at the second flit
    age_pops(c, p);
    low = forwarded[c][p] - pops[c][p];
    high = forwarded[c][p] - aged_pops[c][p];
    if (low >= limit[c][p]) begin
      v.forwarded = 0;
      ver[uid] = v;
      drop_count++;
      return;
    end
    if (high >= limit[c][p]) bench_fault($sformatf("push of producer %0d consumer %0d sent within 8 cycles of the pop that freed its credit", p, c));
    v.forwarded = 1;
    forwarded[c][p]++;

    record = get_line(line);
    if (record.consumer >= 0 && record.consumer != c) bench_fault($sformatf("line %h pushed to two consumers", line));
    record.consumer = c;
    v.prev = record.newest;
    if (record.newest != 0) ver[record.newest].next = uid;
    if (record.oldest == 0) record.oldest = uid;
    record.newest = uid;
    lines[line] = record;
    ver[uid] = v;
    entry.line = line;
    entry.cycle = now;
    entry.uid = uid;
    set_pushes[c][line[5:0]].push_back(entry);
    unpopped[c].push_back(uid);
  endfunction

  function void refill_accept(int c, bit [33:0] line, int node);
    line_t record;
    refill_t request;
    record = get_line(line);
    request.line = line;
    request.consumer = c;
    request.node = node;
    request.accepted = now;
    request.expect_uid = (record.consumer == c) ? record.newest : 0;
    line_requests[line].push_back(now);
    refills.push_back(request);
  endfunction

  // Snoop port

  function void snoop_accept(bit [33:0] line);
    snoop_t request;
    void'(get_line(line));
    request.line = line;
    request.accepted = now;
    line_requests[line].push_back(now);
    snoops.push_back(request);
  endfunction

  function bit snoop_open(bit [33:0] line);
    foreach (snoops[i]) if (snoops[i].line == line) return 1;
    return 0;
  endfunction

  function bit refill_open(bit [33:0] line);
    foreach (refills[i]) if (refills[i].line == line) return 1;
    return 0;
  endfunction

  // Load ports

  function void load_accept(int c, bit [39:0] addr, int outcome);
    load_t request;
    bit [33:0] line;
    line = addr[39:6];
    request.addr = addr;
    request.accepted = now;
    request.outcome = outcome;
    request.floor_uid = 0;
    if (lines.exists(line) && lines[line].consumer == c) request.floor_uid = lines[line].settled;
    loads[c].push_back(request);
  endfunction

  // Rule 3 of the load rules: a miss after the pop needs a push into the set,
  // or a snoop or refill notice of the line, near the push and the load.
  function bit miss_excused(int c, bit [33:0] line, int floor_uid, longint accepted);
    set_push_t pushes[$];
    longint requests[$];
    longint from;
    longint to;
    from = ver[floor_uid].first - WINDOW;
    to = accepted + WINDOW;
    pushes = set_pushes[c][line[5:0]];
    for (int i = 0; i < pushes.size(); i++) begin
      if (pushes[i].uid != floor_uid && pushes[i].cycle >= from && pushes[i].cycle <= to) return 1;
    end
    if (line_requests.exists(line)) begin
      requests = line_requests[line];
      for (int i = 0; i < requests.size(); i++) if (requests[i] >= from && requests[i] <= to) return 1;
    end
    return 0;
  endfunction

  function void load_answer(int c, bit hit, bit [127:0] data);
    load_t request;
    miss_check_t pending_check;
    version_t v;
    bit [33:0] line;
    int chunk;
    int latency;
    int uid;
    if (loads[c].size() == 0) begin
      fail($sformatf("consumer %0d load answer with no load accepted five cycles before", c));
      return;
    end
    request = loads[c].pop_front();
    latency = int'(now - request.accepted);
    answered_loads++;
    if (latency != 5) fail($sformatf("consumer %0d load answered %0d cycles after acceptance", c, latency));
    line = request.addr[39:6];
    chunk = int'(request.addr[5:4]);
    last_hit[line] = hit;
    if (request.floor_uid != 0) required_hits++;
    if (hit) begin
      hits[c]++;
      if (latency > max_hit_latency) max_hit_latency = latency;
      if (request.outcome == EXPECT_MISS) fail($sformatf("consumer %0d load of line %h hit where it must miss", c, line));
      uid = int'(data[31:0]);
      if (!ver.exists(uid)) begin
        fail($sformatf("consumer %0d load of line %h hit with data of no push", c, line));
        return;
      end
      v = ver[uid];
      if (v.epoch != epoch || !v.forwarded || v.line != line || v.consumer != c || v.data[128 * chunk +: 128] != data)
        fail($sformatf("consumer %0d load of line %h chunk %0d hit with data of no push of that line", c, line, chunk));
      else if (v.accepted >= request.accepted)
        fail($sformatf("consumer %0d load of line %h hit with push %0d taken after the load", c, line, uid));
      else if (request.floor_uid != 0 && v.accepted < ver[request.floor_uid].accepted)
        fail($sformatf("consumer %0d load of line %h hit with push %0d, older than popped push %0d", c, line, uid, request.floor_uid));
      else if (v.given && v.given_at < request.accepted)
        fail($sformatf("consumer %0d load of line %h hit with push %0d after it left mesh out", c, line, uid));
    end else begin
      misses[c]++;
      if (data != 0) fail($sformatf("consumer %0d miss with nonzero data", c));
      if (request.outcome == EXPECT_HIT) fail($sformatf("consumer %0d load of line %h missed where it must hit", c, line));
      if (request.floor_uid != 0) begin
        pending_check.consumer = c;
        pending_check.line = line;
        pending_check.accepted = request.accepted;
        pending_check.floor_uid = request.floor_uid;
        miss_checks.push_back(pending_check);
      end
    end
  endfunction

  // Judge late misses once the window after the load has passed, and report
  // loads that got no answer in the fifth cycle.
  function void tick();
    credit_event_t event_record;
    for (int c = 0; c < 4; c++) begin
      while (loads[c].size() > 0 && loads[c][0].accepted + 5 < now) begin
        fail($sformatf("consumer %0d load of %h accepted in cycle %0d got no answer in the fifth cycle",
                       c, loads[c][0].addr, loads[c][0].accepted));
        void'(loads[c].pop_front());
      end
    end
    while (miss_checks.size() > 0 && miss_checks[0].accepted + WINDOW < now) begin
      if (!miss_excused(miss_checks[0].consumer, miss_checks[0].line, miss_checks[0].floor_uid, miss_checks[0].accepted))
        fail($sformatf("consumer %0d load of line %h missed after push %0d was popped, with nothing near to excuse it",
                       miss_checks[0].consumer, miss_checks[0].line, miss_checks[0].floor_uid));
      void'(miss_checks.pop_front());
    end
    while (credit_events.size() > 0 && credit_events[0].cycle + WINDOW + 1 <= now) begin
      event_record = credit_events.pop_front();
      usable_credits[event_record.consumer][event_record.producer] += event_record.count;
    end
  endfunction

  // Credits that a producer may spend, counting a returned credit only once
  // the pop's decrement has surely reached the ingress counter.
  function int credits_free(int c, int p);
    return limit[c][p] - (forwarded[c][p] - usable_credits[c][p]);
  endfunction

  // Pop ports

  function void pop(int c, bit [63:0] desc);
    version_t v;
    int slot;
    int uid;
    int p;
    int skipped;
    slot = int'(desc[62:56]);
    if (!desc[63]) fail($sformatf("consumer %0d descriptor without bit 63", c));
    if (slot == next_slot[c]) begin
      if (pending_base[c] == slot) pending_base[c] = -1;
    end else if (pending_base[c] >= 0 && slot == pending_base[c]) begin
      pending_base[c] = -1;
    end else begin
      fail($sformatf("consumer %0d descriptor in slot %0d, expected slot %0d", c, slot, next_slot[c]));
    end
    next_slot[c] = (slot + 1) % 128;

    // Descriptors pop in push order; posts lost to a full ring are skipped.
    skipped = 0;
    while (skipped <= lost[c] && skipped < unpopped[c].size() && ver[unpopped[c][skipped]].utag != desc[55:40]) skipped++;
    if (unpopped[c].size() == 0 || skipped > lost[c] || skipped >= unpopped[c].size()) begin
      if (unpopped[c].size() > 0)
        fail($sformatf("consumer %0d popped descriptor %h, expected line %h producer %0d tag %h", c, desc,
                       ver[unpopped[c][0]].line, ver[unpopped[c][0]].producer, ver[unpopped[c][0]].utag));
      else
        fail($sformatf("consumer %0d popped descriptor %h with no push outstanding", c, desc));
      return;
    end
    for (int i = 0; i < skipped; i++) begin
      void'(unpopped[c].pop_front());
      lost[c]--;
    end
    uid = unpopped[c].pop_front();
    v = ver[uid];
    p = v.producer;
    if (v.line != desc[33:0] || v.producer != int'(desc[39:34]))
      fail($sformatf("consumer %0d descriptor %h, expected line %h producer %0d", c, desc, v.line, v.producer));
    ver[uid].settled = now;
    lines[v.line].settled = uid;
    pops[c][p]++;
    recent_pops[c][p].push_back(now);
    uncredited++;

    // A stored base takes effect once the ring is empty with no post coming.
    if (unpopped[c].size() == lost[c] && pending_base[c] >= 0 && lost[c] == 0) begin
      next_slot[c] = pending_base[c];
      pending_base[c] = -1;
    end
  endfunction

  // Mesh out

  function void mesh_out(bit [63:0] side, bit [255:0] data);
    int kind;
    kind = side[2:0];
    if (side[63:62] != 0) fail($sformatf("mesh out sideband %h has bits 63:62 set", side));
    if (mo_held) begin
      mo_held = 0;
      if (!side[3] || side[2:0] != mo_side[2:0] || side[61:4] != mo_side[61:4]) begin
        fail($sformatf("mesh out flit %h does not complete message %h", side, mo_side));
        return;
      end
      message(mo_side, {data, mo_data}, mo_first);
      return;
    end
    if (side[3]) begin
      fail($sformatf("mesh out second flit %h without a first", side));
      return;
    end
    case (kind)
      WRITEBACK, SNOOP_DATA, REFILL_DATA: begin
        mo_held = 1;
        mo_side = side;
        mo_data = data;
        mo_first = now;
      end
      SNOOP_MISS, REFILL_MISS, CREDIT: begin
        if (data != 0) fail($sformatf("mesh out kind %0d with nonzero data", kind));
        message(side, 512'(data), now);
      end
      default: fail($sformatf("mesh out flit of unknown kind %0d", kind));
    endcase
  endfunction

  function int version_of(bit [33:0] line, bit [511:0] data, string what);
    int uid;
    uid = int'(data[31:0]);
    if (!ver.exists(uid) || ver[uid].epoch != epoch || !ver[uid].forwarded || ver[uid].line != line || ver[uid].data != data) begin
      fail($sformatf("%s of line %h carries data of no push of that line", what, line));
      return 0;
    end
    return uid;
  endfunction

  function void take(int uid, int kind, longint request, string what);
    if (ver[uid].given) fail($sformatf("%s gives away line %h (push %0d) a second time", what, ver[uid].line, uid));
    ver[uid].given = 1;
    ver[uid].given_kind = kind;
    ver[uid].given_at = now;
    ver[uid].given_request = request;
    resolve_misses(ver[uid].line);
  endfunction

  // Versions a snoop taken at cycle accepted may see: those that can come
  // before it in the reference order and are not replaced before it.
  function bit snoop_may_see(int uid, longint accepted);
    version_t v;
    v = ver[uid];
    if (v.first >= accepted + WINDOW) return 0;
    if (v.next != 0 && ver[v.next].accepted <= accepted - WINDOW) return 0;
    return 1;
  endfunction

  // A miss stands if the line can be absent at the request's point in the
  // reference order: before every version, or after a version was taken by
  // something that comes before the request.
  function bit miss_explained(open_miss_t request);
    int uid;
    version_t v;
    if (!lines.exists(request.line)) return 1;
    if (!request.is_snoop) begin
      if (request.expect_uid == 0) return 1;
      return taken_before(request.expect_uid, request, 0);
    end
    uid = lines[request.line].oldest;
    if (uid == 0 || ver[uid].accepted > request.accepted - WINDOW) return 1;
    uid = lines[request.line].newest;
    while (uid != 0) begin
      if (snoop_may_see(uid, request.accepted) && taken_before(uid, request, 1)) return 1;
      uid = ver[uid].prev;
    end
    return 0;
  endfunction

  // Whether a version was taken by something that comes before the request.
  // A request that met the version still waiting in its push entry waits for
  // the answer that took it, so that answer must have left first.
  function bit taken_before(int uid, open_miss_t request, bit is_snoop);
    version_t v;
    bit waited;
    v = ver[uid];
    if (!v.given) return 0;
    if (v.given_kind == WRITEBACK) return v.given_at < request.answered;
    waited = v.settled < 0 || v.settled >= request.accepted;
    if (waited && v.given_at >= request.answered) return 0;
    if (v.given_kind == SNOOP_DATA) return is_snoop ? v.given_request < request.accepted : v.given_request < request.accepted + WINDOW;
    return is_snoop ? v.given_request < request.accepted + WINDOW : v.given_request < request.accepted;
  endfunction

  function void resolve_misses(bit [33:0] line);
    open_miss_t keep[$];
    foreach (open_misses[i]) begin
      if (open_misses[i].line == line && miss_explained(open_misses[i])) continue;
      keep.push_back(open_misses[i]);
    end
    open_misses = keep;
  endfunction

  // A writeback carries the data its line held when a push of another line
  // into the set evicted it.
  function bit eviction_possible(int uid);
    set_push_t pushes[$];
    version_t v;
    longint last_cycle;
    v = ver[uid];
    last_cycle = (v.next != 0) ? ver[v.next].accepted : now;
    pushes = set_pushes[v.consumer][v.line[5:0]];
    for (int i = 0; i < pushes.size(); i++) begin
      if (pushes[i].line != v.line && pushes[i].cycle > v.accepted && pushes[i].cycle < last_cycle) return 1;
    end
    return 0;
  endfunction

  function void log_out(bit [33:0] line, int kind, int uid, longint first);
    out_record_t record;
    record.line = line;
    record.kind = kind;
    record.uid = uid;
    record.cycle = first;
    out_log.push_back(record);
  endfunction

  function void message(bit [63:0] side, bit [511:0] data, longint first);
    open_miss_t miss;
    int number;
    int kind;
    int node;
    int c;
    bit [33:0] line;
    int uid;
    int index;
    kind = side[2:0];
    node = side[9:4];
    c = side[11:10];
    line = side[45:12];
    case (kind)
      CREDIT: begin
        if (side[61:54] != 0 || line != 0) fail_field("credit unused bits", $sformatf("credit flit %h has unused bits set", side));
        if (side[53:46] < 1 || side[53:46] > 128) fail($sformatf("credit flit with count %0d", side[53:46]));
        credits[c][node] += int'(side[53:46]);
        uncredited -= int'(side[53:46]);
        if (credits[c][node] > pops[c][node])
          fail($sformatf("producer %0d consumer %0d got %0d credits for %0d pops", node, c, credits[c][node], pops[c][node]));
        begin
          credit_event_t event_record;
          event_record.consumer = c;
          event_record.producer = node;
          event_record.count = int'(side[53:46]);
          event_record.cycle = now;
          credit_events.push_back(event_record);
        end
        return;
      end
      WRITEBACK: begin
        if (node != dir_node) fail($sformatf("writeback of line %h sent to node %0d, not DIR_NODE %0d", line, node, dir_node));
        if (side[61:46] != 0) fail_field("writeback unused bits", $sformatf("writeback sideband %h has unused bits set", side));
        uid = version_of(line, data, "writeback");
        log_out(line, kind, uid, first);
        if (uid == 0) return;
        if (c != ver[uid].consumer) fail($sformatf("writeback of line %h names consumer %0d, not its slice %0d", line, c, ver[uid].consumer));
        if (ver[uid].given) fail($sformatf("writeback gives away line %h (push %0d) a second time", line, uid));
        else if (!eviction_possible(uid))
          fail($sformatf("writeback of line %h carries push %0d, which no push into its set could have evicted", line, uid));
        take(uid, kind, now, "writeback");
        return;
      end
      SNOOP_DATA, SNOOP_MISS: begin
        if (node != dir_node) fail($sformatf("snoop answer for line %h sent to node %0d, not DIR_NODE %0d", line, node, dir_node));
        if (side[61:49] != 0) fail_field("snoop unused bits", $sformatf("snoop answer sideband %h has unused bits set", side));
        index = -1;
        foreach (snoops[i]) begin
          if (snoops[i].line == line) begin
            index = i;
            break;
          end
        end
        uid = 0;
        if (kind == SNOOP_DATA) uid = version_of(line, data, "snoop data");
        log_out(line, kind, uid, first);
        if (index < 0) begin
          fail($sformatf("snoop answer (kind %0d) for line %h with no snoop in flight", kind, line));
          return;
        end
        // A number is given again only after the response of its last
        // snoop has left, so two snoops in flight together differ.
        number = int'(side[48:46]);
        if (number_freed[number] > snoops[index].accepted)
          fail($sformatf("snoop of line %h answered with number %0d, which the snoop accepted in cycle %0d still held",
                         line, number, number_accepted[number]));
        number_accepted[number] = snoops[index].accepted;
        number_freed[number] = now;
        if (kind == SNOOP_DATA && uid != 0) begin
          if (c != ver[uid].consumer) fail($sformatf("snoop data of line %h names consumer %0d, not the holder %0d", line, c, ver[uid].consumer));
          if (!snoop_may_see(uid, snoops[index].accepted))
            fail($sformatf("snoop of line %h returns push %0d, which is not the line's data at any point the snoop may take", line, uid));
          take(uid, kind, snoops[index].accepted, "snoop data");
        end
        if (kind == SNOOP_MISS) begin
          if (c != 0) fail_field("snoop miss consumer", $sformatf("snoop miss of line %h names consumer %0d, not 0", line, c));
          miss.is_snoop = 1;
          miss.line = line;
          miss.accepted = snoops[index].accepted;
          miss.expect_uid = 0;
          miss.answered = now;
          if (!miss_explained(miss)) open_misses.push_back(miss);
        end
        snoops.delete(index);
        return;
      end
      REFILL_DATA, REFILL_MISS: begin
        if (side[61:46] != 0) fail_field("refill unused bits", $sformatf("refill answer sideband %h has unused bits set", side));
        uid = 0;
        if (kind == REFILL_DATA) uid = version_of(line, data, "refill data");
        log_out(line, kind, uid, first);
        index = -1;
        foreach (refills[i]) begin
          if (refills[i].line == line && refills[i].node == node) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("refill answer (kind %0d) for line %h to node %0d matches no refill notice", kind, line, node));
          return;
        end
        if (c != refills[index].consumer) fail($sformatf("refill answer of line %h names consumer %0d, not %0d", line, c, refills[index].consumer));
        if (kind == REFILL_DATA && uid != 0) begin
          if (uid != refills[index].expect_uid)
            fail($sformatf("refill of line %h returns push %0d, expected push %0d", line, uid, refills[index].expect_uid));
          else
            take(uid, kind, refills[index].accepted, "refill data");
        end
        if (kind == REFILL_MISS) begin
          miss.is_snoop = 0;
          miss.line = line;
          miss.accepted = refills[index].accepted;
          miss.expect_uid = refills[index].expect_uid;
          miss.answered = now;
          if (!miss_explained(miss)) open_misses.push_back(miss);
        end
        refills.delete(index);
        return;
      end
      default: fail($sformatf("mesh out message of kind %0d", kind));
    endcase
  endfunction

  // Registers

  function void set_limit(int c, int p, int value);
    limit[c][p] = value;
  endfunction

  function void set_ring_base(int c, int value);
    if (unpopped[c].size() == 0) next_slot[c] = value;
    else pending_base[c] = value;
  endfunction

  // A post into a full ring is lost and returns its credit.
  function void lose_posts(int c, int p, int count);
    lost[c] += count;
    overflow_count += count;
    pops[c][p] += count;
    uncredited += count;
  endfunction

  // Checks at the end of a run

  function void final_check();
    foreach (open_misses[i])
      fail($sformatf("%s of line %h answered miss while the block held the line", open_misses[i].is_snoop ? "snoop" : "refill notice",
                     open_misses[i].line));
    open_misses.delete();
  endfunction

  // Queries for directed tests

  // Whether the last load of a line hit.
  function bit hit_last(bit [33:0] line);
    return last_hit.exists(line) && last_hit[line];
  endfunction

  function int newest_uid(bit [33:0] line);
    if (!lines.exists(line)) return 0;
    return lines[line].newest;
  endfunction

  function bit popped(int uid);
    return ver.exists(uid) && ver[uid].settled >= 0;
  endfunction

  function longint push_latency(int uid);
    if (!ver.exists(uid) || ver[uid].settled < 0) return -1;
    return ver[uid].settled - ver[uid].accepted;
  endfunction

  function int count_out(bit [33:0] line, int kind);
    int count;
    count = 0;
    foreach (out_log[i]) if (out_log[i].line == line && out_log[i].kind == kind) count++;
    return count;
  endfunction

  function int count_kind(int kind);
    int count;
    count = 0;
    foreach (out_log[i]) if (out_log[i].kind == kind) count++;
    return count;
  endfunction

  function int out_uid(bit [33:0] line, int kind);
    int uid;
    uid = -1;
    foreach (out_log[i]) if (out_log[i].line == line && out_log[i].kind == kind) uid = out_log[i].uid;
    return uid;
  endfunction

  function longint out_cycle(bit [33:0] line, int kind);
    longint cycle;
    cycle = -1;
    foreach (out_log[i]) if (out_log[i].line == line && out_log[i].kind == kind) cycle = out_log[i].cycle;
    return cycle;
  endfunction

  function int ring_count(int c);
    return unpopped[c].size() - lost[c];
  endfunction

  function bit idle();
    for (int c = 0; c < 4; c++) if (ring_count(c) != 0 || loads[c].size() != 0) return 0;
    return snoops.size() == 0 && refills.size() == 0 && !mo_held && !mi_held && uncredited == 0 && miss_checks.size() == 0;
  endfunction

  function string pending();
    return $sformatf("unpopped %0d/%0d/%0d/%0d, snoops %0d, refills %0d, uncredited %0d, mesh out half-message %0d",
                     ring_count(0), ring_count(1), ring_count(2), ring_count(3), snoops.size(), refills.size(), uncredited, mo_held);
  endfunction

endclass
