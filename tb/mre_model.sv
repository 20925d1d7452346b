`timescale 1ns/1ps
// Reference model of the replication engine and the scoreboard built on it
package mre_model_pkg;

  import mre_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Cycles that the response slots get to empty once up_ has credit again.
  localparam int READ_DRAIN_CYCLES = 64;

  int unsigned failures;

  function automatic void bench_error(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // descriptor fields
  function automatic bit [1:0] kind_of(bit [63:0] descriptor);
    return descriptor[63:62];
  endfunction

  function automatic int port_of(bit [63:0] descriptor);
    return int'(descriptor[61:56]);
  endfunction

  function automatic int group_of(bit [63:0] descriptor);
    return int'(descriptor[55:47]);
  endfunction

  function automatic int epoch_of(bit [63:0] descriptor);
    return int'(descriptor[46:41]);
  endfunction

  function automatic bit [63:0] make_header(int port, int group, bit [46:0] rest);
    return {KIND_HEADER, 6'(port), 9'(group), rest};
  endfunction

  function automatic bit [63:0] make_token(int port, int group, int epoch, bit [40:0] payload = '0);
    return {KIND_TOKEN, 6'(port), 9'(group), 6'(epoch), payload};
  endfunction

  function automatic bit [63:0] make_release(int port, int group, int epoch, bit [40:0] payload = '0);
    return {KIND_RELEASE, 6'(port), 9'(group), 6'(epoch), payload};
  endfunction

  function automatic bit [63:0] make_config(int port, bit [3:0] op, int address, int word, int slice,
                                            bit [31:0] data);
    return {KIND_CONFIG, 6'(port), op, 10'(address), 2'(word), 2'(slice), 6'd0, data};
  endfunction

  function automatic bit [127:0] make_entry(bit [63:0] bitmap, int parent, bit [1:0] role, int barrier,
                                            bit valid = 1'b1, bit prune = 1'b0);
    return {44'd0, prune, valid, 10'(barrier), role, 6'(parent), bitmap};
  endfunction

  function automatic bit [31:0] make_record(int count, int expected, int group, int epoch, bit [1:0] state);
    return {state, 6'(epoch), 1'b0, 9'(group), 7'(expected), 7'(count)};
  endfunction

  // record fields
  localparam bit [31:0] FIELD_COUNT = 32'h0000_007f;
  localparam bit [31:0] FIELD_EXPECTED = 32'h0000_3f80;
  localparam bit [31:0] FIELD_GROUP = 32'h007f_c000;
  localparam bit [31:0] FIELD_EPOCH = 32'h3f00_0000;
  localparam bit [31:0] FIELD_STATE = 32'hc000_0000;

  function automatic string record_text(bit [31:0] value);
    return $sformatf("count %0d expected %0d group %0d epoch %0d state %0d",
                     value[6:0], value[13:7], value[22:14], value[29:24], value[31:30]);
  endfunction

  // one value written to a group entry
  class group_version;
    bit [127:0] entry;
    longint written;
    longint fenced;
  endclass

  // a header or a release being replicated by one slice
  class copy_job;
    int id;
    int slice;
    bit is_release;
    bit [63:0] descriptor;
    int group;
    int first_version;
    bit [63:0] bitmap;
    bit [63:0] received;
    bit [63:0] forbidden;
    int barrier;
    longint accepted;
    longint looked_up;
  endclass

  class up_token;
    int id;
    bit [69:0] data;
    int barrier;
  endclass

  class read_request;
    int slice;
    longint accepted;
    bit [5:0] port;
    bit [63:0] packet;
    bit [3:0] op;
    bit [31:0] data;
    bit [31:0] mask;
    int group;
    int word;
    int first_version;
    int barrier;
    int record_change;
    int bank;
    int low;
    int high;
    bit may_drop;
    longint overtaken;
    group_version fences[$];
  endclass

  class mre_model;

    // the source-pruning revision clears the arriving port from the bitmap
    bit prune_enabled;

    // tables
    group_version versions[GROUPS][$];
    group_version unfenced[SLICES][$];
    bit [31:0] staging[SLICES][4];
    bit staged[SLICES][4];
    bit [31:0] records[BARRIERS];
    bit [31:0] record_known[BARRIERS];
    int record_changes[BARRIERS];
    bit [63:0] children[BARRIERS];
    bit child_known[BARRIERS];
    int errors[4];
    int error_slack[4];

    // set by the test while it knows that up_ or rel_ has no credit
    bit up_blocked;
    bit release_blocked[4];
    int owed_token[BARRIERS];
    int owed_release[BARRIERS];
    int handled[BARRIERS];

    // record reads that the test checks only in part, by packet
    bit [31:0] read_mask[bit [63:0]];

    // expected outputs
    copy_job jobs[SLICES][$];
    up_token tokens[$];
    read_request reads[$];
    int next_id;

    // reads dropped for want of a response slot, as the model has found them
    int dropped_reads;
    int last_dropped_count;
    longint up_free_since;

    // statistics
    int headers_accepted;
    int tokens_to_engine;
    int completions;
    int copies_matched;
    int responses_matched;
    int tokens_matched;

    function new();
      prune_enabled = 1'b0;
      up_blocked = 1'b0;
      next_id = 0;
      dropped_reads = 0;
      last_dropped_count = -1;
      up_free_since = 0;
      for (int i = 0; i < BARRIERS; i++) begin
        record_known[i] = '0;
        record_changes[i] = 0;
        child_known[i] = 1'b0;
        handled[i] = 0;
        owed_token[i] = -1;
        owed_release[i] = -1;
      end
      for (int b = 0; b < 4; b++) begin
        errors[b] = 0;
        error_slack[b] = 0;
        release_blocked[b] = 1'b0;
      end
      for (int k = 0; k < SLICES; k++)
        for (int w = 0; w < 4; w++) staged[k][w] = 1'b0;
    endfunction

    // group versions
    function bit [63:0] effective_bitmap(bit [127:0] entry, int arriving_port);
      bit [63:0] bitmap;
      if (!entry[ENTRY_VALID_BIT]) return '0;
      bitmap = entry[63:0];
      if (prune_enabled && entry[ENTRY_PRUNE_BIT]) bitmap[arriving_port] = 1'b0;
      return bitmap;
    endfunction

    function int first_visible(int group, longint accepted);
      int first = 0;
      for (int i = 0; i < versions[group].size(); i++) begin
        if (versions[group][i].fenced < accepted) first = i;
      end
      return first;
    endfunction

    function bit consistent(copy_job job, bit [63:0] bitmap);
      return ((bitmap & job.received) == job.received) && ((bitmap & job.forbidden) == '0);
    endfunction

    // Every bitmap that the job's lookup may have seen and that agrees with what it sent so far.
    function void candidates(copy_job job, ref bit [63:0] list[$]);
      list.delete();
      if (job.is_release) begin
        list.push_back(job.bitmap);
        return;
      end
      for (int i = job.first_version; i < versions[job.group].size(); i++) begin
        bit [63:0] bitmap;
        if (versions[job.group][i].written >= job.looked_up) continue;
        bitmap = effective_bitmap(versions[job.group][i].entry, port_of(job.descriptor));
        if (consistent(job, bitmap)) list.push_back(bitmap);
      end
    endfunction

    // Until its lookup is certainly done, a header may still see an entry written later.
    function bit job_finished(copy_job job);
      bit [63:0] list[$];
      if (!job.is_release && job.looked_up == NEVER) return 1'b0;
      candidates(job, list);
      foreach (list[i]) if (list[i] != job.received) return 1'b0;
      return 1'b1;
    endfunction

    function bit job_may_be_done(copy_job job);
      bit [63:0] list[$];
      candidates(job, list);
      foreach (list[i]) if (list[i] == job.received) return 1'b1;
      return 1'b0;
    endfunction

    function bit job_must_send(copy_job job, int port);
      bit [63:0] list[$];
      candidates(job, list);
      if (list.size() == 0) return 1'b0;
      foreach (list[i]) if (!list[i][port]) return 1'b0;
      return 1'b1;
    endfunction

    function bit job_may_send(copy_job job, int port);
      bit [63:0] list[$];
      if (job.received[port] || job.forbidden[port]) return 1'b0;
      candidates(job, list);
      foreach (list[i]) if (list[i][port]) return 1'b1;
      return 1'b0;
    endfunction

    // descriptors accepted at the ports
    function void accept(int slice, bit [63:0] descriptor, longint edge_number);
      case (kind_of(descriptor))
        KIND_HEADER: accept_header(slice, descriptor, edge_number);
        KIND_TOKEN, KIND_RELEASE: accept_barrier(slice, descriptor, edge_number);
        default: accept_config(slice, descriptor, edge_number);
      endcase
    endfunction

    function void accept_header(int slice, bit [63:0] descriptor, longint edge_number);
      copy_job job;
      int group = group_of(descriptor);
      headers_accepted++;
      if (versions[group].size() == 0) begin
        bench_error($sformatf("bench uses group %0d before writing it", group));
        return;
      end
      job = new();
      job.id = next_id++;
      job.slice = slice;
      job.descriptor = descriptor;
      job.group = group;
      job.first_version = first_visible(group, edge_number);
      job.barrier = -1;
      job.accepted = edge_number;
      job.looked_up = NEVER;
      jobs[slice].push_back(job);
    endfunction

    function void accept_barrier(int slice, bit [63:0] descriptor, longint edge_number);
      int group = group_of(descriptor);
      bit [127:0] entry;
      int barrier;
      if (versions[group].size() == 0) begin
        bench_error($sformatf("bench sends a token to group %0d before writing it", group));
        return;
      end
      entry = versions[group][$].entry;
      if (versions[group][$].fenced >= edge_number && versions[group].size() > 1 &&
          versions[group][$ - 1].entry[ENTRY_VALID_BIT:64] != entry[ENTRY_VALID_BIT:64])
        bench_error($sformatf("bench sends a token to group %0d while its entry changes", group));
      if (!entry[ENTRY_VALID_BIT]) return;
      if (entry[71:70] != ROLE_ROOT && entry[71:70] != ROLE_INTERIOR) return;
      barrier = int'(entry[81:72]);
      tokens_to_engine++;
      if (kind_of(descriptor) == KIND_TOKEN)
        engine_token(barrier, entry[71:70], int'(entry[69:64]), group, epoch_of(descriptor));
      else
        engine_release(barrier, group, epoch_of(descriptor));
    endfunction

    // barrier engine
    // A token needs the count only while the record counts, a release never.
    function bit record_usable(int barrier, bit is_token);
      bit [31:0] needed = FIELD_EPOCH | FIELD_STATE;
      if (is_token && records[barrier][31:30] == STATE_COUNT) needed |= FIELD_COUNT | FIELD_EXPECTED;
      if ((record_known[barrier] & needed) == needed) return 1'b1;
      bench_error($sformatf("bench reaches barrier %0d whose record it does not know", barrier));
      return 1'b0;
    endfunction

    function void set_group(int barrier, int group);
      records[barrier][22:14] = 9'(group);
      record_known[barrier] |= FIELD_GROUP;
    endfunction

    // An error token reaches the record too, but whether it leaves its group there is not stated.
    function void error_at(int barrier, int group);
      errors[barrier & 3]++;
      if (records[barrier][22:14] != 9'(group)) record_known[barrier] &= ~FIELD_GROUP;
    endfunction

    function void engine_token(int barrier, bit [1:0] role, int parent, int group, int epoch);
      bit [31:0] record;
      if (!record_usable(barrier, 1'b1)) return;
      record_changes[barrier]++;
      record = records[barrier];
      if (record[31:30] == STATE_COUNT && record[13:7] != 0 && record[29:24] == 6'(epoch)) begin
        set_group(barrier, group);
        records[barrier][6:0] = record[6:0] + 7'd1;
        if (records[barrier][6:0] >= record[13:7]) complete(barrier, role, parent, group, epoch);
      end else begin
        error_at(barrier, group);
      end
    endfunction

    function void engine_release(int barrier, int group, int epoch);
      bit [31:0] record;
      if (!record_usable(barrier, 1'b0)) return;
      record_changes[barrier]++;
      record = records[barrier];
      if (record[31:30] == STATE_WAIT && record[29:24] == 6'(epoch)) begin
        set_group(barrier, group);
        handled[barrier]++;
        hand_release(barrier, group, epoch);
      end else begin
        error_at(barrier, group);
      end
    endfunction

    function void complete(int barrier, bit [1:0] role, int parent, int group, int epoch);
      completions++;
      handled[barrier]++;
      records[barrier][6:0] = '0;
      if (role == ROLE_ROOT) begin
        hand_release(barrier, group, epoch);
      end else begin
        send_up(barrier, parent, group, epoch);
      end
    endfunction

    function void hand_release(int barrier, int group, int epoch);
      int bank = barrier & 3;
      int id;
      if (!child_known[barrier]) begin
        bench_error($sformatf("bench completes barrier %0d without writing its child map", barrier));
        return;
      end
      id = add_release(bank, group, epoch, children[barrier], barrier);
      records[barrier][6:0] = '0;
      record_known[barrier] |= FIELD_COUNT;
      if (release_blocked[bank]) begin
        records[barrier][31:30] = STATE_OWED_REL;
        owed_release[barrier] = id;
      end else begin
        records[barrier][31:30] = STATE_COUNT;
        records[barrier][29:24] = 6'(epoch + 1);
      end
    endfunction

    function void send_up(int barrier, int parent, int group, int epoch);
      up_token token = new();
      token.id = next_id++;
      token.data = {6'(parent), KIND_TOKEN, 6'd0, 9'(group), 6'(epoch), 41'd0};
      token.barrier = barrier;
      tokens.push_back(token);
      if (up_blocked) begin
        records[barrier][31:30] = STATE_OWED_UP;
        records[barrier][6:0] = 7'(parent);
        owed_token[barrier] = token.id;
      end else begin
        records[barrier][31:30] = STATE_WAIT;
        records[barrier][6:0] = '0;
      end
    endfunction

    function int add_release(int slice, int group, int epoch, bit [63:0] bitmap, int barrier);
      copy_job job;
      if (bitmap == '0) return -1;
      job = new();
      job.id = next_id++;
      job.slice = slice;
      job.is_release = 1'b1;
      job.descriptor = {KIND_RELEASE, 6'd0, 9'(group), 6'(epoch), 41'd0};
      job.group = group;
      job.bitmap = bitmap;
      job.barrier = barrier;
      jobs[slice].push_back(job);
      return job.id;
    endfunction

    // An owed completion leaves as soon as its credit returns, which the model sees only
    // when its token or copy shows up.
    function void owed_left_up(up_token token);
      int barrier = token.barrier;
      if (barrier < 0 || owed_token[barrier] != token.id) return;
      owed_token[barrier] = -1;
      if (records[barrier][31:30] != STATE_OWED_UP) return;
      records[barrier][31:30] = STATE_WAIT;
      records[barrier][6:0] = '0;
      record_changes[barrier]++;
    endfunction

    function void owed_left_release(copy_job job);
      int barrier = job.barrier;
      if (barrier < 0 || owed_release[barrier] != job.id) return;
      owed_release[barrier] = -1;
      if (records[barrier][31:30] != STATE_OWED_REL) return;
      records[barrier][31:30] = STATE_COUNT;
      records[barrier][29:24] = records[barrier][29:24] + 6'd1;
      records[barrier][6:0] = '0;
      record_changes[barrier]++;
    endfunction

    function void cancel_owed(int barrier);
      if (owed_token[barrier] >= 0) begin
        foreach (tokens[i]) begin
          if (tokens[i].id == owed_token[barrier]) begin
            tokens.delete(i);
            break;
          end
        end
        owed_token[barrier] = -1;
      end
      if (owed_release[barrier] >= 0) begin
        for (int k = 0; k < SLICES; k++) begin
          foreach (jobs[k][i]) begin
            if (jobs[k][i].id == owed_release[barrier]) begin
              jobs[k].delete(i);
              break;
            end
          end
        end
        owed_release[barrier] = -1;
      end
    endfunction

    // configuration packets
    function read_request new_read(int slice, bit [63:0] packet, longint edge_number);
      read_request request = new();
      request.overtaken = NEVER;
      request.slice = slice;
      request.accepted = edge_number;
      request.port = packet[61:56];
      request.packet = packet;
      request.op = packet[55:52];
      request.mask = '1;
      request.barrier = -1;
      return request;
    endfunction

    // A read is dropped only while four responses wait in the slots, and they wait only while the bench
    // withholds credit_up. The bench calls this every cycle it does, and a read marked here is dropped
    // if it never comes, which the dropped-read counter must then show.
    function void reads_at_risk();
      if (reads.size() > RESPONSE_SLOTS) foreach (reads[i]) reads[i].may_drop = 1'b1;
    endfunction

    function int unsure_reads(read_request except = null);
      int count = 0;
      foreach (reads[i]) if (reads[i].may_drop && reads[i] != except) count++;
      return count;
    endfunction

    // A slice carries its packets out in order, so a read is known to be done once a later read of its
    // slice has been answered and the slots have had time to empty.
    function bit read_closable(read_request request, longint now);
      if (!request.may_drop || request.overtaken == NEVER) return 1'b0;
      return now >= request.overtaken + READ_DRAIN_CYCLES && now >= up_free_since + READ_DRAIN_CYCLES;
    endfunction

    function bit reads_quiet(longint now);
      foreach (reads[i]) if (!read_closable(reads[i], now)) return 1'b0;
      return 1'b1;
    endfunction

    // Slices whose unsure reads need a later read to settle them, once nothing else is due.
    function bit [3:0] reads_unsettled();
      bit [3:0] slices = '0;
      if (tokens.size() != 0) return '0;
      foreach (reads[i]) begin
        if (!reads[i].may_drop) return '0;
        if (reads[i].overtaken == NEVER) slices[reads[i].slice] = 1'b1;
      end
      for (int k = 0; k < SLICES; k++)
        foreach (jobs[k][i]) if (jobs[k][i].is_release || !job_may_be_done(jobs[k][i])) return '0;
      return slices;
    endfunction

    function bit read_pending(bit [63:0] packet);
      foreach (reads[i]) if (reads[i].packet == packet) return 1'b1;
      return 1'b0;
    endfunction

    // With 'every' set, the test knows that every unsure read still waiting was dropped.
    function int close_reads(longint now, bit every = 1'b0);
      int closed = 0;
      for (int i = reads.size() - 1; i >= 0; i--) begin
        if (!(every ? reads[i].may_drop : read_closable(reads[i], now))) continue;
        reads.delete(i);
        closed++;
      end
      dropped_reads += closed;
      return closed;
    endfunction

    function void accept_config(int slice, bit [63:0] packet, longint edge_number);
      bit [3:0] op = packet[55:52];
      int address = int'(packet[51:42]);
      int word = int'(packet[41:40]);
      int group = int'(packet[50:42]);
      bit [31:0] data = packet[31:0];
      read_request request;
      case (op)
        OP_STAGE: begin
          staging[slice][word] = data;
          staged[slice][word] = 1'b1;
        end
        OP_GROUP_WRITE: begin
          group_version version;
          if (!(staged[slice][0] && staged[slice][1] && staged[slice][2] && staged[slice][3]))
            bench_error("bench writes a group from a staging entry it did not fill");
          version = new();
          version.entry = {staging[slice][3], staging[slice][2], staging[slice][1], staging[slice][0]};
          version.written = edge_number;
          version.fenced = NEVER;
          versions[group].push_back(version);
          unfenced[slice].push_back(version);
        end
        OP_GROUP_READ: begin
          int first;
          if (versions[group].size() == 0) begin
            bench_error($sformatf("bench reads group %0d before writing it", group));
            return;
          end
          request = new_read(slice, packet, edge_number);
          first = first_visible(group, edge_number);
          foreach (unfenced[slice][i]) begin
            foreach (versions[group][j]) if (versions[group][j] == unfenced[slice][i] && j > first) first = j;
          end
          request.group = group;
          request.word = word;
          request.first_version = first;
          request.fences = unfenced[slice];
          unfenced[slice].delete();
          reads.push_back(request);
        end
        OP_RECORD_WRITE: begin
          cancel_owed(address);
          records[address] = data;
          record_known[address] = '1;
          record_changes[address]++;
          if (data[31:30] == STATE_OWED_UP) begin
            send_up(address, int'(data[5:0]), int'(data[22:14]), int'(data[29:24]));
          end else if (data[31:30] == STATE_OWED_REL) begin
            records[address][31:30] = STATE_WAIT;
            hand_release(address, int'(data[22:14]), int'(data[29:24]));
          end
        end
        OP_RECORD_READ: begin
          request = new_read(slice, packet, edge_number);
          request.data = records[address];
          request.mask = record_known[address];
          if (read_mask.exists(packet)) begin
            request.mask &= read_mask[packet];
            read_mask.delete(packet);
          end
          request.barrier = address;
          request.record_change = record_changes[address];
          reads.push_back(request);
        end
        OP_CHILD_WRITE: begin
          if (!(staged[slice][0] && staged[slice][1]))
            bench_error("bench writes a child map from a staging entry it did not fill");
          children[address] = {staging[slice][1], staging[slice][0]};
          child_known[address] = 1'b1;
        end
        OP_CHILD_READ: begin
          if (!child_known[address]) begin
            bench_error($sformatf("bench reads child map %0d before writing it", address));
            return;
          end
          request = new_read(slice, packet, edge_number);
          request.data = word[0] ? children[address][63:32] : children[address][31:0];
          reads.push_back(request);
        end
        OP_ERROR_READ: begin
          request = new_read(slice, packet, edge_number);
          request.bank = address & 3;
          request.low = errors[address & 3];
          request.high = errors[address & 3] + error_slack[address & 3];
          reads.push_back(request);
        end
        default: ;
      endcase
    endfunction

    // copies seen at the ports
    function void copy(int slice, int port, bit [63:0] descriptor, longint edge_number);
      int index = -1;
      bit touched[int];
      copy_job job;
      copies_matched++;
      if (kind_of(descriptor) == KIND_RELEASE) begin
        foreach (jobs[slice][i]) begin
          if (jobs[slice][i].is_release && jobs[slice][i].descriptor == descriptor &&
              jobs[slice][i].bitmap[port] && !jobs[slice][i].received[port]) begin
            index = i;
            break;
          end
        end
      end else if (kind_of(descriptor) == KIND_HEADER) begin
        foreach (jobs[slice][i]) begin
          if (!jobs[slice][i].is_release && jobs[slice][i].descriptor == descriptor &&
              job_may_send(jobs[slice][i], port)) begin
            index = i;
            break;
          end
        end
      end
      if (index < 0) begin
        bench_error($sformatf("slice %0d: unexpected copy to port %0d of %h", slice, port, descriptor));
        foreach (jobs[slice][i]) begin
          if (jobs[slice][i].descriptor == descriptor) begin
            bit [63:0] list[$];
            candidates(jobs[slice][i], list);
            $display("  accepted at edge %0d, sent %h, closed %h, bitmaps that fit: %p", jobs[slice][i].accepted,
                     jobs[slice][i].received, jobs[slice][i].forbidden, list);
          end
        end
        return;
      end
      job = jobs[slice][index];

      // A slice looks descriptors up in arrival order, so every older header has seen its entry by now.
      if (!job.is_release) begin
        for (int i = 0; i <= index; i++) begin
          if (!jobs[slice][i].is_release && jobs[slice][i].looked_up == NEVER) begin
            jobs[slice][i].looked_up = edge_number;
            touched[i] = 1'b1;
          end
        end
      end

      // Copies from one slice to one output leave in the order their headers were accepted.
      if (!job.is_release) begin
        for (int i = 0; i < index; i++) begin
          copy_job older = jobs[slice][i];
          if (older.is_release || older.received[port] || older.forbidden[port]) continue;
          touched[i] = 1'b1;
          if (job_must_send(older, port))
            bench_error($sformatf("slice %0d port %0d: copy of %h (accepted at edge %0d) overtakes %h (edge %0d)",
                                  slice, port, descriptor, job.accepted, older.descriptor, older.accepted));
          older.forbidden[port] = 1'b1;
        end
      end

      job.received[port] = 1'b1;
      if (job.is_release) owed_left_release(job);
      for (int i = index; i >= 0; i--) begin
        copy_job done = jobs[slice][i];
        if (i != index && !touched.exists(i)) continue;
        if (done.is_release ? (done.received == done.bitmap) : job_finished(done)) jobs[slice].delete(i);
      end
    endfunction

    // tokens and responses seen on up_
    function void up(bit [69:0] data, longint edge_number);
      if (kind_of(data[63:0]) == KIND_TOKEN) begin
        foreach (tokens[i]) begin
          if (tokens[i].data == data) begin
            owed_left_up(tokens[i]);
            tokens.delete(i);
            tokens_matched++;
            return;
          end
        end
        bench_error($sformatf("unexpected up-tree token %h", data));
      end else if (kind_of(data[63:0]) == KIND_CONFIG) begin
        foreach (reads[i]) begin
          if (reads[i].port == data[69:64] && reads[i].packet[63:32] == data[63:32]) begin
            check_response(reads[i], data[31:0], edge_number);
            for (int j = 0; j < i; j++)
              if (reads[j].slice == reads[i].slice && reads[j].overtaken == NEVER) reads[j].overtaken = edge_number;
            reads.delete(i);
            responses_matched++;
            return;
          end
        end
        bench_error($sformatf("unexpected read-back response %h", data));
      end else begin
        bench_error($sformatf("up_ carries a descriptor of kind %0d: %h", kind_of(data[63:0]), data));
      end
    endfunction

    function void check_response(read_request request, bit [31:0] value, longint edge_number);
      int address = int'(request.packet[51:42]);
      case (request.op)
        OP_GROUP_READ: begin
          bit found = 0;
          for (int i = request.first_version; i < versions[request.group].size(); i++) begin
            if (versions[request.group][i].entry[32 * request.word +: 32] == value) found = 1;
          end
          if (!found)
            bench_error($sformatf("group %0d word %0d read through slice %0d from slice %0d: got %h, expected %h",
                                  request.group, request.word, request.slice, request.packet[39:38], value,
                                  versions[request.group][$].entry[32 * request.word +: 32]));
          foreach (request.fences[i]) begin
            if (request.fences[i].fenced == NEVER) request.fences[i].fenced = edge_number;
          end
        end
        OP_RECORD_READ: begin
          if ((value & request.mask) != (request.data & request.mask))
            bench_error($sformatf("record %0d: got %s, expected %s (mask %h)", address, record_text(value),
                                  record_text(request.data), request.mask));
          if (record_changes[address] == request.record_change && record_known[address] != '1) begin
            records[address] = (records[address] & record_known[address]) | (value & ~record_known[address]);
            record_known[address] = '1;
          end
        end
        OP_CHILD_READ: begin
          if (value != request.data)
            bench_error($sformatf("child map %0d word %0d: got %h, expected %h", address, request.packet[40],
                                  value, request.data));
        end
        OP_ERROR_READ: begin
          int dropped_low = (dropped_reads > 16'hffff) ? 16'hffff : dropped_reads;
          int dropped_high = dropped_reads + unsure_reads(request);
          if (dropped_high > 16'hffff) dropped_high = 16'hffff;
          last_dropped_count = int'(value[31:16]);
          if (int'(value[31:16]) < dropped_low || int'(value[31:16]) > dropped_high)
            bench_error($sformatf("dropped-read counter: got %0d, expected %0d to %0d", value[31:16], dropped_low,
                                  dropped_high));
          if (int'(value[15:0]) < request.low || int'(value[15:0]) > request.high)
            bench_error($sformatf("error counter of bank %0d: got %0d, expected %0d to %0d", request.bank,
                                  value[15:0], request.low, request.high));
          else begin
            errors[request.bank] += int'(value[15:0]) - request.low;
            error_slack[request.bank] = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // reset
    function void reset();
      for (int k = 0; k < SLICES; k++) begin
        jobs[k].delete();
        unfenced[k].delete();
        for (int w = 0; w < 4; w++) staged[k][w] = 1'b0;
      end
      tokens.delete();
      reads.delete();
      dropped_reads = 0;
      for (int i = 0; i < BARRIERS; i++) begin
        records[i][6:0] = '0;
        records[i][31:30] = STATE_COUNT;
        record_known[i] |= FIELD_COUNT | FIELD_STATE;
        record_changes[i]++;
        owed_token[i] = -1;
        owed_release[i] = -1;
      end
      for (int b = 0; b < 4; b++) begin
        errors[b] = 0;
        error_slack[b] = 0;
        release_blocked[b] = 1'b0;
      end
      up_blocked = 1'b0;
    endfunction

    // A completion may have been in flight at the reset, so the epoch is not sure.
    function void forget_epoch(int barrier);
      record_known[barrier] &= ~FIELD_EPOCH;
    endfunction

    // progress
    function bit quiet(longint now);
      if (tokens.size() != 0 || !reads_quiet(now)) return 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        foreach (jobs[k][i]) begin
          if (jobs[k][i].is_release || !job_may_be_done(jobs[k][i])) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit barrier_pending(int barrier);
      foreach (tokens[i]) if (tokens[i].barrier == barrier) return 1'b1;
      for (int k = 0; k < SLICES; k++) foreach (jobs[k][i]) if (jobs[k][i].is_release && jobs[k][i].barrier == barrier) return 1'b1;
      return 1'b0;
    endfunction

    function int pending_releases(int slice);
      int count = 0;
      foreach (jobs[slice][i]) if (jobs[slice][i].is_release) count++;
      return count;
    endfunction

    function int pending_headers(int slice);
      int count = 0;
      foreach (jobs[slice][i]) if (!jobs[slice][i].is_release && !job_may_be_done(jobs[slice][i])) count++;
      return count;
    endfunction

    function void report_pending(int limit);
      int shown = 0;
      for (int k = 0; k < SLICES; k++) begin
        foreach (jobs[k][i]) begin
          copy_job job = jobs[k][i];
          if (!job.is_release && job_may_be_done(job)) continue;
          if (shown++ < limit)
            bench_error($sformatf("slice %0d: %s %h accepted at edge %0d is missing copies (sent %h)", k,
                                  job.is_release ? "release" : "header", job.descriptor, job.accepted,
                                  job.received));
        end
      end
      foreach (tokens[i]) if (shown++ < limit) bench_error($sformatf("up-tree token %h never came", tokens[i].data));
      foreach (reads[i])
        if (shown++ < limit)
          bench_error($sformatf("no response to packet %h from slice %0d accepted at edge %0d%s", reads[i].packet,
                                reads[i].slice, reads[i].accepted,
                                reads[i].may_drop ? ", and not yet counted as dropped" : ""));
      if (shown == 0) return;
    endfunction

  endclass

endpackage
