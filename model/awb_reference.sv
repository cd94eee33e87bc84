// Reference model of the write-back block, predicting tags, drops, line writes and completion records.
package awb_reference_pkg;

  typedef enum int {
    RESPONSE_LOST,
    RESPONSE_DROPPED,
    RESPONSE_RESULT,
    RESPONSE_ERROR
  } response_class_t;

  class awb_operation;
    bit [1:0]  ring;
    bit [15:0] seq;
    bit [47:0] address;
    bit        lost;
    bit        answered;
    bit        error;
    bit [63:0] result;
    realtime   taken_time;
    bit        result_written;
    realtime   result_time;
    bit        record_written;
    realtime   record_time;

    function new(bit [1:0] ring_in, bit [15:0] seq_in, bit [47:0] address_in);
      ring = ring_in;
      seq = seq_in;
      address = {address_in[47:3], 3'b000};
      lost = 0;
      answered = 0;
      error = 0;
      result = 0;
      taken_time = 0;
      result_written = 0;
      result_time = 0;
      record_written = 0;
      record_time = 0;
    endfunction
  endclass

  class awb_result_list;
    awb_operation items [$];
  endclass

  class awb_reference;

    int errors;

    // REGISTER MIRROR
    bit        enable;
    bit [7:0]  line_timeout;
    bit [7:0]  retire_wait;
    bit [7:0]  run_hold;
    bit [15:0] drop_count;
    bit [15:0] error_count;
    bit [47:0] ring_base [4];
    bit [3:0]  ring_size [4];
    bit [15:0] ring_cons [4];
    bit [15:0] cons_bound [4];           // newest consumer index issued, which the block may already use

    // QUEUE VIEW FOR RECORD CHECKS
    bit        frozen;
    bit [47:0] view_base [4];
    bit [3:0]  view_size [4];
    bit [15:0] view_cons [4];
    bit [15:0] view_record [4];

    // OPERATIONS OF THE CURRENT ERA
    bit             era_pending;
    bit [15:0]      tail [4];
    bit [15:0]      next_record [4];
    bit [15:0]      complete_prefix [4];
    awb_operation   untagged [$];
    awb_operation   operations [bit [17:0]];
    awb_result_list open_lines [bit [41:0]];
    awb_result_list carried_lines [bit [41:0]];
    bit [63:0]      final_value [bit [44:0]];

    // STATISTICS
    int responses;
    int drops;
    int live_errors;
    int results;
    int result_writes;
    int result_words;
    int record_writes;
    int record_count;

    function new();
      errors = 0;
      era_pending = 0;
      frozen = 0;
      responses = 0;
      drops = 0;
      live_errors = 0;
      results = 0;
      result_writes = 0;
      result_words = 0;
      record_writes = 0;
      record_count = 0;
      registers_reset();
      clear_era();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    // REGISTERS

    function void registers_reset();
      enable = 0;
      line_timeout = 8'd64;
      retire_wait = 8'd32;
      run_hold = 8'd64;
      drop_count = 0;
      error_count = 0;
      for (int ring = 0; ring < 4; ring++) begin
        ring_base[ring] = 0;
        ring_size[ring] = 4'd7;
        ring_cons[ring] = 0;
        cons_bound[ring] = 0;
        next_record[ring] = 0;
      end
    endfunction

    function void cons_issued(int ring, bit [15:0] value);
      cons_bound[ring] = value;
    endfunction

    function void register_written(bit [11:0] address, bit [31:0] data);
      int ring;
      case (address)
        12'h000: enable = data[0];
        12'h008: line_timeout = data[7:0];
        12'h00C: retire_wait = data[7:0];
        12'h010: run_hold = data[7:0];
        12'h014: drop_count = 0;
        12'h018: error_count = 0;
        default: ;
      endcase
      if (address >= 12'h040 && address < 12'h0C0) begin
        ring = (address - 12'h040) >> 5;
        case (address[4:0])
          5'h00: ring_base[ring][31:10] = data[31:10];
          5'h04: ring_base[ring][47:32] = data[15:0];
          5'h08: ring_size[ring] = data[3:0];
          5'h0C: ring_cons[ring] = data[15:0];
          default: ;
        endcase
      end
    endfunction

    // Expected read data with the block idle; STATUS reads IDLE there.
    function bit [31:0] register_value(bit [11:0] address);
      int ring;
      bit [31:0] value;
      value = 0;
      case (address)
        12'h000: value = {31'b0, enable};
        12'h004: value = 32'h2;
        12'h008: value = {24'b0, line_timeout};
        12'h00C: value = {24'b0, retire_wait};
        12'h010: value = {24'b0, run_hold};
        12'h014: value = {16'b0, drop_count};
        12'h018: value = {16'b0, error_count};
        default: ;
      endcase
      if (address >= 12'h040 && address < 12'h0C0) begin
        ring = (address - 12'h040) >> 5;
        case (address[4:0])
          5'h00: value = {ring_base[ring][31:10], 10'b0};
          5'h04: value = {16'b0, ring_base[ring][47:32]};
          5'h08: value = {28'b0, ring_size[ring]};
          5'h0C: value = {16'b0, ring_cons[ring]};
          5'h10: value = {16'b0, next_record[ring]};
          default: ;
        endcase
      end
      return value;
    endfunction

    // RESETS AND ERAS

    // Work taken before a core or host reset may still leave on the host channel, so it is kept as optional
    // until the first descriptor of the next era. RING_PROD restarts at 0, and a completion write held through
    // the reset counts its records in the frozen view only.
    function void reset_asserted();
      if (!frozen) begin
        for (int ring = 0; ring < 4; ring++) begin
          view_base[ring] = ring_base[ring];
          view_size[ring] = ring_size[ring];
          view_cons[ring] = cons_bound[ring];
          view_record[ring] = next_record[ring];
        end
        frozen = 1;
      end
      foreach (operations[key]) operations[key].lost = 1;
      foreach (untagged[index]) untagged[index].lost = 1;
      registers_reset();
      era_pending = 1;
    endfunction

    // Results lost in the reset move to carried_lines, because the write that was presented when the reset
    // came may still leave after the next era has begun. Only one such write can follow.
    function void clear_era();
      bit [41:0] line;
      awb_result_list list;
      for (int ring = 0; ring < 4; ring++) begin
        tail[ring] = 0;
        next_record[ring] = 0;
        complete_prefix[ring] = 0;
      end
      untagged.delete();
      operations.delete();
      final_value.delete();
      carried_lines.delete();
      foreach (open_lines[line]) begin
        list = open_lines[line];
        for (int index = 0; index < list.items.size(); index++) begin
          if (!list.items[index].lost) continue;
          if (!carried_lines.exists(line)) carried_lines[line] = new();
          carried_lines[line].items.push_back(list.items[index]);
        end
        for (int index = list.items.size() - 1; index >= 0; index--) begin
          if (list.items[index].lost) list.items.delete(index);
        end
      end
    endfunction

    function void start_era();
      era_pending = 0;
      frozen = 0;
      clear_era();
    endfunction

    // DESCRIPTORS AND TAGS

    function void descriptor_taken(bit [1:0] ring, bit [47:0] address, bit lost);
      awb_operation operation;
      if (!lost && era_pending) start_era();
      operation = new(ring, tail[ring], address);
      operation.lost = lost;
      tail[ring]++;
      untagged.push_back(operation);
    endfunction

    function awb_operation tag_seen(bit [17:0] tag);
      awb_operation operation;
      if (untagged.size() == 0) begin
        fail($sformatf("desc_tag %05h with no descriptor waiting for a tag", tag));
        return null;
      end
      operation = untagged.pop_front();
      if (tag != {operation.ring, operation.seq}) begin
        fail($sformatf("desc_tag ring %0d sequence %0d, expected ring %0d sequence %0d",
                       tag[17:16], tag[15:0], operation.ring, operation.seq));
      end
      if (operation.lost) return null;
      if (16'(operation.seq - complete_prefix[operation.ring]) >= 16'd128) begin
        fail($sformatf("ring %0d sequence %0d allocated while sequence %0d is not yet answered and written",
                       operation.ring, operation.seq, complete_prefix[operation.ring]));
      end
      operations[{operation.ring, operation.seq}] = operation;
      return operation;
    endfunction

    function awb_operation find(bit [1:0] ring, bit [15:0] seq);
      if (era_pending || !operations.exists({ring, seq})) return null;
      return operations[{ring, seq}];
    endfunction

    function void advance_prefix(bit [1:0] ring);
      awb_operation operation;
      forever begin
        if (!operations.exists({ring, complete_prefix[ring]})) break;
        operation = operations[{ring, complete_prefix[ring]}];
        if (!operation.answered || !(operation.error || operation.result_written)) break;
        complete_prefix[ring]++;
      end
    endfunction

    // RESPONSES

    function response_class_t response_taken(bit [1:0] ring, bit [15:0] seq, bit error, bit [63:0] result, bit lost);
      awb_operation operation;
      bit [41:0] line;
      if (lost) return RESPONSE_LOST;
      responses++;
      if (era_pending || !operations.exists({ring, seq}) || operations[{ring, seq}].answered) begin
        drops++;
        if (drop_count != 16'hffff) drop_count++;
        return RESPONSE_DROPPED;
      end
      operation = operations[{ring, seq}];
      operation.answered = 1;
      operation.error = error;
      operation.result = result;
      operation.taken_time = $realtime;
      if (error) begin
        live_errors++;
        if (error_count != 16'hffff) error_count++;
        advance_prefix(ring);
        return RESPONSE_ERROR;
      end
      results++;
      line = operation.address[47:6];
      if (!open_lines.exists(line)) open_lines[line] = new();
      open_lines[line].items.push_back(operation);
      final_value[operation.address[47:3]] = result;
      return RESPONSE_RESULT;
    endfunction

    // HOST WRITES

    function void host_write(bit [41:0] line, bit [511:0] data, bit [63:0] strobes, bit kind);
      if (kind) record_write(line, data, strobes);
      else result_write(line, data, strobes);
    endfunction

    function void result_write(bit [41:0] line, bit [511:0] data, bit [63:0] strobes);
      bit [7:0] words;
      bit [7:0] seen;
      int count;
      awb_result_list list;
      awb_operation operation;
      bit [2:0] word;
      words = 0;
      count = 0;
      for (int index = 0; index < 8; index++) begin
        if (strobes[8 * index +: 8] == 8'hff) begin
          words[index] = 1;
          count++;
        end else if (strobes[8 * index +: 8] != 8'h00) begin
          fail($sformatf("result line %011h word %0d has strobes %02h", line, index, strobes[8 * index +: 8]));
        end
      end
      if (count == 0) begin
        fail($sformatf("result line %011h written with no word", line));
        return;
      end
      if (open_lines.exists(line) && open_lines[line].items.size() >= count) begin
        list = open_lines[line];
      end else if (carried_lines.exists(line) && carried_lines[line].items.size() >= count) begin
        list = carried_lines[line];
        carried_lines.delete();
      end else begin
        fail($sformatf("result line %011h written with words %08b, but only %0d of its results are taken and unwritten",
                       line, words, open_lines.exists(line) ? open_lines[line].items.size() : 0));
        return;
      end
      seen = 0;
      for (int index = 0; index < count; index++) begin
        operation = list.items[index];
        word = operation.address[5:3];
        if (seen[word] || !words[word]) begin
          fail($sformatf("result line %011h words %08b out of order: ring %0d sequence %0d (word %0d) was taken earlier and is not in it",
                         line, words, operation.ring, operation.seq, word));
          return;
        end
        seen[word] = 1;
        if (data[64 * word +: 64] != operation.result) begin
          fail($sformatf("result line %011h word %0d is %016h, expected %016h from ring %0d sequence %0d",
                         line, word, data[64 * word +: 64], operation.result, operation.ring, operation.seq));
        end
      end
      for (int index = 0; index < count; index++) begin
        operation = list.items.pop_front();
        operation.result_written = 1;
        operation.result_time = $realtime;
        if (!operation.lost) advance_prefix(operation.ring);
      end
      result_writes++;
      result_words += count;
    endfunction

    function void record_write(bit [41:0] line, bit [511:0] data, bit [63:0] strobes);
      int ring;
      int first;
      int last;
      bit [47:0] base;
      bit [3:0] size;
      bit [15:0] cons;
      bit [15:0] index;
      bit [47:0] expected_line;
      bit [63:0] record;
      bit [63:0] expected;
      awb_operation operation;
      ring = -1;
      for (int candidate = 0; candidate < 4; candidate++) begin
        base = frozen ? view_base[candidate] : ring_base[candidate];
        size = frozen ? view_size[candidate] : ring_size[candidate];
        if ({line, 6'b0} >= base && {line, 6'b0} < base + (48'd8 << size)) ring = candidate;
      end
      if (ring < 0) begin
        fail($sformatf("completion write to line %011h, which is in no completion queue", line));
        return;
      end
      base = frozen ? view_base[ring] : ring_base[ring];
      size = frozen ? view_size[ring] : ring_size[ring];
      cons = frozen ? view_cons[ring] : cons_bound[ring];
      first = -1;
      last = -1;
      for (int group = 0; group < 8; group++) begin
        if (strobes[8 * group +: 8] == 8'hff) begin
          if (first < 0) first = group;
          else if (last != group - 1) fail($sformatf("completion write to line %011h has strobe gaps (%016h)", line, strobes));
          last = group;
        end else if (strobes[8 * group +: 8] != 8'h00) begin
          fail($sformatf("completion write to line %011h has partial record strobes (%016h)", line, strobes));
        end
      end
      if (first < 0) begin
        fail($sformatf("completion write to line %011h with no record", line));
        return;
      end
      index = frozen ? view_record[ring] : next_record[ring];
      expected_line = (base + 48'(8 * (index & ((17'd1 << size) - 1)))) >> 6;
      if (expected_line[41:0] != line || index[2:0] != first[2:0]) begin
        fail($sformatf("ring %0d record %0d expected at line %011h offset %0d, written at line %011h offset %0d",
                       ring, index, expected_line[41:0], index[2:0], line, first));
        return;
      end
      for (int group = first; group <= last; group++) begin
        record = data[64 * group +: 64];
        if (16'(index - cons) >= (17'd1 << size)) begin
          fail($sformatf("ring %0d record %0d written into a full queue (consumer index %0d, size %0d)", ring, index, cons, 1 << size));
        end
        if (!operations.exists({ring[1:0], index})) begin
          fail($sformatf("ring %0d record %0d written for a sequence never allocated", ring, index));
        end else begin
          operation = operations[{ring[1:0], index}];
          if (!operation.answered) begin
            fail($sformatf("ring %0d record %0d written before its response was taken", ring, index));
          end else if (!operation.error && !operation.result_written) begin
            fail($sformatf("ring %0d record %0d written before the line write carrying its result", ring, index));
          end
          expected = {~index[size], 44'b0, operation.error, ring[1:0], index};
          if (record != expected) begin
            fail($sformatf("ring %0d record %0d is %016h, expected %016h", ring, index, record, expected));
          end
          operation.record_written = 1;
          operation.record_time = $realtime;
        end
        index++;
        record_count++;
      end
      if (frozen) view_record[ring] = index;
      else next_record[ring] = index;
      record_writes++;
    endfunction

    // COMPLETION

    function int unfinished();
      int count;
      count = 0;
      foreach (untagged[index]) if (!untagged[index].lost) count++;
      foreach (operations[key]) if (!operations[key].lost && !(operations[key].answered && operations[key].record_written)) count++;
      return count;
    endfunction

    function void final_check();
      awb_operation operation;
      foreach (untagged[index]) begin
        if (!untagged[index].lost) fail($sformatf("ring %0d sequence %0d never got its tag", untagged[index].ring, untagged[index].seq));
      end
      foreach (operations[key]) begin
        operation = operations[key];
        if (operation.lost) continue;
        if (!operation.answered) fail($sformatf("ring %0d sequence %0d never answered", operation.ring, operation.seq));
        else if (!operation.error && !operation.result_written) fail($sformatf("ring %0d sequence %0d result never written", operation.ring, operation.seq));
        else if (!operation.record_written) fail($sformatf("ring %0d sequence %0d record never written", operation.ring, operation.seq));
      end
    endfunction

  endclass

endpackage
