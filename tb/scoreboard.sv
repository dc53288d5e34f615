`timescale 1ns/1ps

package scoreboard_pkg;

  import conntrack_tb_pkg::*;

  // outcome classes
  localparam bit [1:0] OUTCOME_NONE = 2'd0;
  localparam bit [1:0] OUTCOME_TABLE = 2'd1;
  localparam bit [1:0] OUTCOME_LOST = 2'd2;
  localparam bit [1:0] OUTCOME_BYPASS = 2'd3;

  // group kinds
  localparam int GROUP_UP = 1;
  localparam int GROUP_DOWN = 2;
  localparam int GROUP_LOSS = 3;

  typedef struct packed {
    bit        active;
    bit        droppable;
    bit        allow_table;
    bit        allow_bypass;
    bit        allow_lost;
    bit        alarm_loose;
    bit        allow_alternate;
    bit [3:0]  alternate_code;
    bit [3:0]  table_code;
    bit        table_alarm;
    bit [95:0] connection;
    int        connection_index;
    bit [2:0]  partition;
    longint    accept_cycle;
    longint    accept_index;
    int        group;
  } expect_t;

  typedef struct packed {
    bit        resolved;
    bit [1:0]  outcome;
    bit [3:0]  code;
    bit        alarm;
    bit        lost;
    longint    cycle;
    longint    latency;
  } observed_t;

  typedef struct packed {
    bit [127:0] record;
    bit [15:0]  tag;
    longint     accept_index;
    bit [1:0]   status;
  } evict_expect_t;

  typedef struct packed {
    longint   accept_index;
    bit [2:0] partition;
    bit [1:0] outcome;
    int       group;
  } group_entry_t;

  typedef struct packed {
    longint   accept_index;
    int       connection_index;
    bit       lane;
    bit [1:0] outcome;
    longint   cycle;
  } watch_entry_t;

  typedef struct packed {
    longint held_index;
    longint younger_index;
  } hold_entry_t;

  // eviction status
  localparam bit [1:0] EVICT_PENDING = 2'd0;
  localparam bit [1:0] EVICT_REQUIRED = 2'd1;
  localparam bit [1:0] EVICT_OPTIONAL = 2'd2;
  localparam bit [1:0] EVICT_FORBIDDEN = 2'd3;

  class scoreboard;

    expect_t       expectation [65536];
    observed_t     observed [65536];
    int            connection_accepted [bit [95:0]];
    int            connection_left [bit [95:0]];
    evict_expect_t evict_queue [$];
    group_entry_t  group_log [$];

    int            error_count;
    int            error_printed;
    int            group_kind [int];

    // since the last core reset
    longint        accepted_since_reset;
    longint        bypass_since_reset;
    longint        lost_since_reset;
    longint        evict_since_reset;

    // totals of the run
    longint        accepted_total;
    longint        verdict_total;
    longint        evict_total;
    longint        evict_arrival [$];
    longint        outstanding;
    longint        latency_max;
    longint        latency_max_partition [8];
    longint        alarm_flags_seen;
    longint        code_count [16];

    // one connection followed through the mode switches
    bit            watching;
    bit [95:0]     watched;
    longint        watched_last_index;
    watch_entry_t  watch_log [$];
    hold_entry_t   hold_log [$];
    longint        hold_cycles;

    // tags of the last pairs accepted
    longint        recent_cycle [$];
    bit [15:0]     recent_tag [$];

    function new();
      error_count = 0;
      error_printed = 0;
      accepted_since_reset = 0;
      bypass_since_reset = 0;
      lost_since_reset = 0;
      evict_since_reset = 0;
      accepted_total = 0;
      verdict_total = 0;
      evict_total = 0;
      outstanding = 0;
      latency_max = 0;
      alarm_flags_seen = 0;
      watching = 0;
      for (int partition = 0; partition < 8; partition++)
        latency_max_partition[partition] = 0;
      for (int code = 0; code < 16; code++)
        code_count[code] = 0;
      for (int tag = 0; tag < 65536; tag++) begin
        expectation[tag] = '0;
        observed[tag] = '0;
      end
    endfunction

    function void error(string message);
      error_count++;
      if (error_printed < 40) begin
        $display("ERROR %0.3f ns: %s", $realtime, message);
        error_printed++;
      end
      if (error_printed == 40) begin
        $display("ERROR further messages suppressed");
        error_printed++;
      end
    endfunction

    function bit busy(bit [15:0] tag);
      return expectation[tag].active;
    endfunction

    // acceptance
    function void accept(bit [15:0] tag, expect_t entry, longint cycle);
      if (expectation[tag].active)
        error($sformatf("tag %04h accepted while its previous descriptor is still outstanding", tag));
      entry.active = 1;
      entry.accept_cycle = cycle;
      entry.accept_index = accepted_total;
      if (!connection_accepted.exists(entry.connection)) begin
        connection_accepted[entry.connection] = 0;
        connection_left[entry.connection] = 0;
      end
      entry.connection_index = connection_accepted[entry.connection];
      connection_accepted[entry.connection] = connection_accepted[entry.connection] + 1;
      expectation[tag] = entry;
      observed[tag] = '0;
      if (watching && entry.connection == watched)
        watched_last_index = entry.accept_index;
      recent_cycle.push_back(cycle);
      recent_tag.push_back(tag);
      while (distinct_recent() > 4) begin
        void'(recent_cycle.pop_front());
        void'(recent_tag.pop_front());
      end
      accepted_total++;
      accepted_since_reset++;
      outstanding++;
    endfunction

    function int distinct_recent();
      int count;
      count = 0;
      foreach (recent_cycle[index])
        if (index == 0 || recent_cycle[index] != recent_cycle[index - 1])
          count++;
      return count;
    endfunction

    // the mode is taken when a pair leaves the hash stage, so the pairs in the input buffer (two)
    // and in the hash stage's input and spare registers (two) may be answered in the new mode,
    // however long the pair waited.
    function void undispatched(int group);
      foreach (recent_tag[index]) begin
        if (expectation[recent_tag[index]].active) begin
          expectation[recent_tag[index]].allow_bypass = 1;
          expectation[recent_tag[index]].alarm_loose = 1;
          if (expectation[recent_tag[index]].group == 0)
            expectation[recent_tag[index]].group = group;
        end
      end
    endfunction

    function void expect_eviction(bit [127:0] record, bit [15:0] tag);
      evict_expect_t item;
      item.record = record;
      item.tag = tag;
      item.accept_index = expectation[tag].accept_index;
      item.status = EVICT_PENDING;
      evict_queue.push_back(item);
    endfunction

    function void resolve_evictions(bit [15:0] tag, longint accept_index, bit [1:0] outcome);
      foreach (evict_queue[index]) begin
        if (evict_queue[index].tag == tag && evict_queue[index].accept_index == accept_index &&
            evict_queue[index].status == EVICT_PENDING) begin
          case (outcome)
            OUTCOME_TABLE: evict_queue[index].status = EVICT_REQUIRED;
            OUTCOME_LOST: evict_queue[index].status = EVICT_OPTIONAL;
            default: evict_queue[index].status = EVICT_FORBIDDEN;
          endcase
        end
      end
    endfunction

    // verdict
    function void verdict(int lane, bit [23:0] data, longint cycle);
      bit [15:0] tag;
      bit [3:0] code;
      bit alarm;
      bit lost;
      expect_t entry;
      bit table_match;
      bit bypass_match;
      bit lost_match;
      bit [1:0] outcome;
      group_entry_t log_entry;

      tag = data[15:0];
      code = data[19:16];
      alarm = data[20];
      lost = data[21];
      verdict_total++;
      if (code == V_BYPASS)
        bypass_since_reset++;
      if (lost)
        lost_since_reset++;
      if (data[23:22] != 0)
        error($sformatf("verdict%0d tag %04h has reserved bits %0b", lane, tag, data[23:22]));
      entry = expectation[tag];
      if (!entry.active) begin
        error($sformatf("verdict%0d tag %04h code %s with no outstanding descriptor", lane, tag, code_name(code)));
        return;
      end

      // connection order
      if (!entry.droppable) begin
        if (entry.connection_index < connection_left[entry.connection])
          error($sformatf("verdict%0d tag %04h left after a younger descriptor of its connection", lane, tag));
        else if (entry.connection_index > connection_left[entry.connection])
          error($sformatf("verdict%0d tag %04h passed %0d older descriptor(s) of its connection", lane, tag,
                          entry.connection_index - connection_left[entry.connection]));
        connection_left[entry.connection] = entry.connection_index + 1;
      end

      table_match = entry.allow_table && !lost && code == entry.table_code && (entry.alarm_loose || alarm == entry.table_alarm);
      if (entry.allow_alternate && !lost && code == entry.alternate_code && entry.alarm_loose)
        table_match = 1;
      bypass_match = entry.allow_bypass && code == V_BYPASS && !lost && !alarm;
      lost_match = entry.allow_lost && code == V_BYPASS && lost && !alarm;
      if (table_match)
        outcome = OUTCOME_TABLE;
      else if (lost_match)
        outcome = OUTCOME_LOST;
      else if (bypass_match)
        outcome = OUTCOME_BYPASS;
      else begin
        outcome = (code == V_BYPASS) ? (lost ? OUTCOME_LOST : OUTCOME_BYPASS) : OUTCOME_TABLE;
        error($sformatf("verdict%0d tag %04h partition %0d accepted at cycle %0d: seen %s alarm %0b lost %0b, expected %s%s%s%s",
                        lane, tag, entry.partition, entry.accept_cycle, code_name(code), alarm, lost,
                        entry.allow_table ? $sformatf("%s alarm %0b%s", code_name(entry.table_code), entry.table_alarm,
                                                      entry.alarm_loose ? " (alarm free)" : "") : "",
                        entry.allow_bypass ? " or BYPASS" : "", entry.allow_lost ? " or lost BYPASS" : "",
                        entry.droppable ? " or none" : ""));
      end

      if (alarm)
        alarm_flags_seen++;
      code_count[code]++;
      observed[tag].resolved = 1;
      observed[tag].outcome = outcome;
      observed[tag].code = code;
      observed[tag].alarm = alarm;
      observed[tag].lost = lost;
      observed[tag].cycle = cycle;
      observed[tag].latency = cycle - entry.accept_cycle;
      if (outcome == OUTCOME_TABLE && !entry.droppable) begin
        if (cycle - entry.accept_cycle > latency_max)
          latency_max = cycle - entry.accept_cycle;
        if (cycle - entry.accept_cycle > latency_max_partition[entry.partition])
          latency_max_partition[entry.partition] = cycle - entry.accept_cycle;
      end
      if (watching && entry.connection == watched) begin
        watch_entry_t seen;
        seen.accept_index = entry.accept_index;
        seen.connection_index = entry.connection_index;
        seen.lane = lane[0];
        seen.outcome = outcome;
        seen.cycle = cycle;
        watch_log.push_back(seen);
      end
      if (entry.group != 0) begin
        log_entry.accept_index = entry.accept_index;
        log_entry.partition = entry.partition;
        log_entry.outcome = outcome;
        log_entry.group = entry.group;
        group_log.push_back(log_entry);
      end
      resolve_evictions(tag, entry.accept_index, outcome);
      expectation[tag].active = 0;
      outstanding--;
    endfunction

    function void watch(bit [95:0] connection);
      watching = 1;
      watched = connection;
      watched_last_index = -1;
      watch_log.delete();
      hold_log.delete();
      hold_cycles = 0;
    endfunction

    // a verdict of the watched connection held on one output while a younger one is owed
    function void held(bit [23:0] data);
      expect_t entry;
      hold_entry_t item;
      entry = expectation[data[15:0]];
      if (!watching || !entry.active || entry.connection != watched || watched_last_index <= entry.accept_index)
        return;
      hold_cycles++;
      item.held_index = entry.accept_index;
      item.younger_index = watched_last_index;
      if (hold_log.size() == 0 || hold_log[hold_log.size() - 1] != item)
        hold_log.push_back(item);
    endfunction

    // eviction record, in the order of its partition's records
    function void eviction(bit [127:0] record, longint cycle);
      int found;
      evict_total++;
      evict_since_reset++;
      evict_arrival.push_back(cycle);
      found = -1;
      foreach (evict_queue[index]) begin
        if (evict_queue[index].record == record && evict_queue[index].status != EVICT_FORBIDDEN) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("unexpected eviction record %032h (partition %0d set %0d state %0d signature %010h)",
                        record, record[42:40], record[50:43], record[54:51], record[39:0]));
        return;
      end
      for (int index = 0; index < found; index++) begin
        if (evict_queue[index].record[42:40] == record[42:40] &&
            (evict_queue[index].status == EVICT_REQUIRED || evict_queue[index].status == EVICT_PENDING)) begin
          error($sformatf("eviction record of partition %0d set %0d (inserting tag %04h) left before the older record of set %0d (inserting tag %04h)",
                          record[42:40], record[50:43], evict_queue[found].tag, evict_queue[index].record[50:43],
                          evict_queue[index].tag));
          break;
        end
      end
      evict_queue.delete(found);
    endfunction

    // power-good lost
    function void power_lost(int group);
      for (int tag = 0; tag < 65536; tag++) begin
        if (expectation[tag].active) begin
          expectation[tag].allow_lost = 1;
          expectation[tag].alarm_loose = 1;
          if (expectation[tag].group == 0)
            expectation[tag].group = group;
        end
      end
      foreach (evict_queue[index])
        if (evict_queue[index].status != EVICT_FORBIDDEN)
          evict_queue[index].status = EVICT_OPTIONAL;
    endfunction

    // core reset
    function void core_reset();
      for (int tag = 0; tag < 65536; tag++)
        if (expectation[tag].active)
          expectation[tag].droppable = 1;
      foreach (evict_queue[index])
        if (evict_queue[index].status != EVICT_FORBIDDEN)
          evict_queue[index].status = EVICT_OPTIONAL;
    endfunction

    // core reset released
    function void core_reset_done();
      for (int tag = 0; tag < 65536; tag++) begin
        if (expectation[tag].active && expectation[tag].droppable) begin
          expectation[tag].active = 0;
          outstanding--;
        end
      end
      accepted_since_reset = 0;
      bypass_since_reset = 0;
      lost_since_reset = 0;
      evict_since_reset = 0;
    endfunction

    function void open_group(int group, int kind);
      group_kind[group] = kind;
    endfunction

    // order within a group
    function void check_group(int group);
      group_entry_t entries [$];
      group_entry_t item;
      int kind;
      bit [1:0] last_partition [8];
      bit seen_table;
      bit seen_bypass;
      int position;
      kind = group_kind.exists(group) ? group_kind[group] : 0;
      foreach (group_log[index])
        if (group_log[index].group == group)
          entries.push_back(group_log[index]);
      for (int outer = 1; outer < entries.size(); outer++) begin
        item = entries[outer];
        position = outer - 1;
        while (position >= 0 && entries[position].accept_index > item.accept_index) begin
          entries[position + 1] = entries[position];
          position--;
        end
        entries[position + 1] = item;
      end
      for (int partition = 0; partition < 8; partition++)
        last_partition[partition] = OUTCOME_NONE;
      seen_table = 0;
      seen_bypass = 0;
      foreach (entries[index]) begin
        item = entries[index];
        case (kind)
          GROUP_UP: begin
            if (item.outcome == OUTCOME_BYPASS && seen_table)
              error($sformatf("power-up: descriptor %0d bypassed after a younger one reached the table", item.accept_index));
            if (item.outcome == OUTCOME_TABLE)
              seen_table = 1;
          end
          GROUP_DOWN: begin
            if (item.outcome == OUTCOME_TABLE && seen_bypass)
              error($sformatf("power-down: descriptor %0d reached the table after an older one was bypassed", item.accept_index));
            if (item.outcome == OUTCOME_BYPASS)
              seen_bypass = 1;
          end
          GROUP_LOSS: begin
            if (item.outcome != OUTCOME_BYPASS && seen_bypass)
              error($sformatf("power loss: descriptor %0d answered by the table or as lost after an older one was bypassed",
                              item.accept_index));
            if (item.outcome == OUTCOME_TABLE && last_partition[item.partition] == OUTCOME_LOST)
              error($sformatf("power loss: descriptor %0d of partition %0d answered by the table after an older one was lost",
                              item.accept_index, item.partition));
            if (item.outcome == OUTCOME_BYPASS)
              seen_bypass = 1;
            if (item.outcome != OUTCOME_BYPASS)
              last_partition[item.partition] = item.outcome;
          end
          default: ;
        endcase
      end
    endfunction

    function int pending_evictions();
      int count;
      count = 0;
      foreach (evict_queue[index])
        if (evict_queue[index].status == EVICT_REQUIRED || evict_queue[index].status == EVICT_PENDING)
          count++;
      return count;
    endfunction

    function string histogram();
      string text;
      text = "";
      for (int code = 0; code < 10; code++)
        text = {text, $sformatf(" %s %0d", code_name(4'(code)), code_count[code])};
      return {text, $sformatf(" lost %0d alarm flags %0d", lost_since_reset, alarm_flags_seen)};
    endfunction

    // end of run
    function void final_check();
      if (outstanding != 0) begin
        for (int tag = 0; tag < 65536; tag++)
          if (expectation[tag].active)
            error($sformatf("tag %04h (partition %0d, accepted at cycle %0d) never got a verdict", tag,
                            expectation[tag].partition, expectation[tag].accept_cycle));
      end
      foreach (evict_queue[index])
        if (evict_queue[index].status == EVICT_REQUIRED || evict_queue[index].status == EVICT_PENDING)
          error($sformatf("eviction record %032h (partition %0d set %0d, inserting tag %04h) never appeared",
                          evict_queue[index].record, evict_queue[index].record[42:40], evict_queue[index].record[50:43],
                          evict_queue[index].tag));
    endfunction

  endclass

endpackage
