`timescale 1ps/1ps

package ips_reference_pkg;

  localparam int LANES    = 8;
  localparam int IMPLIEDS = LANES * 256;

  // publish states of an implied since its definition was written
  localparam int NOT_PUBLISHED = 0;
  localparam int PUBLISHED     = 1;
  localparam int MAYBE         = 2;

  typedef struct {
    int unsigned trigger;
    bit [31:0]   price;
    bit [15:0]   quantity;
    bit [31:0]   sequence_number;
  } leg_state_t;

  typedef struct {
    longint    position;
    bit [63:0] word;
  } definition_t;

  typedef struct {
    bit        computed;
    bit [35:0] price;
    bit [15:0] quantity;
    bit [43:0] short_sequences;
    bit [63:0] sequence_word;
  } result_t;

  typedef struct {
    int        implied;
    bit [1:0]  table_id;
    bit [63:0] word;
    longint    cycle;
  } deferred_t;

  typedef struct {
    bit [35:0] price;
    bit [15:0] quantity;
    bit [63:0] sequence_word;
  } published_t;

  // packet builders

  function automatic bit [95:0] leg_packet(bit [7:0] leg, bit [31:0] price, bit [15:0] quantity,
                                           bit [31:0] sequence_number, bit [5:0] filler);
    return {2'd0, leg, price, quantity, sequence_number, filler};
  endfunction

  function automatic bit [95:0] config_packet(bit [1:0] kind, bit [1:0] table_id, bit [3:0] place,
                                              bit [7:0] index, bit [63:0] word, bit [15:0] filler);
    return {kind, table_id, place, index, filler, word};
  endfunction

  function automatic bit [15:0] slot(bit valid, bit [1:0] ratio, bit [7:0] leg, bit [4:0] spare);
    return {valid, ratio, spare, leg};
  endfunction

  function automatic bit [15:0] entry(bit valid, bit [3:0] lane, bit [7:0] index, bit [2:0] spare);
    return {valid, spare, lane, index};
  endfunction

  // implied arithmetic

  function automatic bit [35:0] scaled_price(bit [1:0] ratio, bit [31:0] price);
    longint value = longint'($signed(price));
    case (ratio)
      2'd0:    return 36'(value);
      2'd1:    return 36'(2 * value);
      2'd2:    return 36'(-value);
      default: return 36'(-2 * value);
    endcase
  endfunction

  function automatic bit [15:0] scaled_quantity(bit [1:0] ratio, bit [15:0] quantity);
    return ratio[0] ? quantity >> 1 : quantity;
  endfunction

  function automatic bit has_valid_slot(bit [63:0] definition);
    return definition[15] | definition[31] | definition[47] | definition[63];
  endfunction

  function automatic result_t compute(bit [63:0] definition, leg_state_t legs [4]);
    result_t result;
    longint  sum = 0;
    result.computed        = 0;
    result.quantity        = 16'hffff;
    result.short_sequences = '0;
    result.sequence_word   = '0;
    for (int s = 0; s < 4; s++) begin
      bit [15:0] field = definition[16*s +: 16];
      if (field[15]) begin
        bit [15:0] quantity = scaled_quantity(field[14:13], legs[s].quantity);
        result.computed = 1;
        sum += longint'($signed(scaled_price(field[14:13], legs[s].price)));
        if (quantity < result.quantity)
          result.quantity = quantity;
        result.short_sequences[11*s +: 11] = legs[s].sequence_number[10:0];
        result.sequence_word[16*s +: 16]   = legs[s].sequence_number[15:0];
      end
    end
    result.price = 36'(sum);
    if (!result.computed) begin
      result.price    = '0;
      result.quantity = '0;
    end
    return result;
  endfunction

  function automatic bit [63:0] result_word(bit stale, bit valid, bit [35:0] price, bit [15:0] quantity);
    return {10'd0, stale, valid, price, quantity};
  endfunction

  class readback_expectation;
    bit [1:0]  table_id;
    bit [3:0]  place;
    bit [7:0]  index;
    int        implied;
    bit        deferred;
    bit [63:0] words [$];
  endclass

  class ips_reference;

    longint      position;
    int unsigned trigger;

    leg_state_t  leg_history [256][$];
    longint      trigger_position [$];
    longint      trigger_cycle [$];
    int unsigned trigger_of_sequence [bit [31:0]];

    definition_t definition_history [IMPLIEDS][$];
    bit [63:0]   dependency [8][256];

    int unsigned first_invalidation [IMPLIEDS];
    int unsigned last_invalidation [IMPLIEDS];
    bit          invalidated_since_definition [IMPLIEDS];
    bit          touched [IMPLIEDS];
    int          phase_invalidations [IMPLIEDS];
    int          phase_records [IMPLIEDS];

    int          publish_state [IMPLIEDS];
    published_t  published [IMPLIEDS];

    bit          has_record [IMPLIEDS];
    int unsigned record_trigger [IMPLIEDS];
    bit [35:0]   record_price [IMPLIEDS];
    bit [15:0]   record_quantity [IMPLIEDS];
    longint      record_cycle [IMPLIEDS];
    published_t  record_values [IMPLIEDS][$];

    int unsigned last_ordered_trigger;

    readback_expectation reads [$];
    deferred_t   deferred [$];

    function new();
      reset();
    endfunction

    function void reset();
      position = 0;
      trigger  = 0;
      foreach (leg_history[leg]) begin
        leg_history[leg].delete();
        leg_history[leg].push_back('{0, 32'd0, 16'd0, 32'd0});
      end
      trigger_position = '{0};
      trigger_cycle    = '{0};
      trigger_of_sequence.delete();
      foreach (definition_history[implied]) begin
        definition_history[implied].delete();
        definition_history[implied].push_back('{0, 64'd0});
        first_invalidation[implied]           = 0;
        last_invalidation[implied]            = 0;
        invalidated_since_definition[implied] = 0;
        touched[implied]                      = 0;
        phase_invalidations[implied]          = 0;
        phase_records[implied]                = 0;
        publish_state[implied]                = NOT_PUBLISHED;
        has_record[implied]                   = 0;
        record_values[implied].delete();
      end
      foreach (dependency[bank, leg])
        dependency[bank][leg] = '0;
      last_ordered_trigger = 0;
      reads.delete();
      deferred.delete();
    endfunction

    // state lookups

    function leg_state_t leg_at(int leg, int unsigned j);
      int low  = 0;
      int high = leg_history[leg].size() - 1;
      while (low < high) begin
        int middle = (low + high + 1) / 2;
        if (leg_history[leg][middle].trigger <= j)
          low = middle;
        else
          high = middle - 1;
      end
      return leg_history[leg][low];
    endfunction

    function result_t result_at(bit [63:0] definition, int unsigned j);
      leg_state_t legs [4];
      for (int s = 0; s < 4; s++)
        legs[s] = leg_at(definition[16*s +: 8], j);
      return compute(definition, legs);
    endfunction

    function int definition_before(int implied, longint at);
      for (int d = definition_history[implied].size() - 1; d > 0; d--)
        if (definition_history[implied][d].position < at)
          return d;
      return 0;
    endfunction

    function bit [63:0] definition_now(int implied);
      return definition_history[implied][definition_history[implied].size() - 1].word;
    endfunction

    function longint definition_written(int implied);
      return definition_history[implied][definition_history[implied].size() - 1].position;
    endfunction

    function bit defined(int implied);
      return definition_history[implied].size() > 1;
    endfunction

    function bit [63:0] table_word(bit [1:0] table_id, int place, int index);
      if (table_id == 0)
        return place < LANES ? definition_now(place * 256 + index) : 64'd0;
      if (table_id == 1)
        return place < 8 ? dependency[place][index] : 64'd0;
      return 64'd0;
    endfunction

    // words that an idle lane may hold in table 2 or 3
    function void idle_words(int implied, bit [1:0] table_id, ref bit [63:0] words [$]);
      published_t value = published[implied];
      words.delete();
      if (publish_state[implied] != PUBLISHED)
        words.push_back(64'd0);
      if (publish_state[implied] != NOT_PUBLISHED)
        words.push_back(table_id == 3 ? result_word(0, 1, value.price, value.quantity) : value.sequence_word);
    endfunction

    // stream acceptance

    function string accept(bit [95:0] packet, longint cycle, bit idle_reads);
      bit [1:0] kind = packet[95:94];
      position++;
      case (kind)
        2'd0: return accept_update(packet, cycle);
        2'd1: accept_write(packet);
        2'd2: accept_read(packet, idle_reads);
        default: ;
      endcase
      return "";
    endfunction

    function string accept_update(bit [95:0] packet, longint cycle);
      bit [7:0]  leg      = packet[93:86];
      bit [31:0] sequence_number = packet[37:6];
      int        named [$];
      if (sequence_number == 0 || trigger_of_sequence.exists(sequence_number))
        return $sformatf("bench stimulus reuses sequence_number sequence %08h", sequence_number);
      trigger++;
      leg_history[leg].push_back('{trigger, packet[85:54], packet[53:38], sequence_number});
      trigger_position.push_back(position);
      trigger_cycle.push_back(cycle);
      trigger_of_sequence[sequence_number] = trigger;

      for (int e = 0; e < 32; e++) begin
        bit [15:0] field = dependency[e / 4][leg][16*(e % 4) +: 16];
        if (field[15] && field[11:8] < LANES) begin
          int implied = field[11:8] * 256 + field[7:0];
          bit repeated = 0;
          foreach (named[n])
            if (named[n] == implied)
              repeated = 1;
          if (!repeated)
            named.push_back(implied);
        end
      end

      foreach (named[n]) begin
        int implied = named[n];
        touched[implied] = 1;
        if (first_invalidation[implied] == 0)
          first_invalidation[implied] = trigger;
        last_invalidation[implied] = trigger;
        invalidated_since_definition[implied] = 1;
        phase_invalidations[implied]++;
      end
      return "";
    endfunction

    function void accept_write(bit [95:0] packet);
      bit [1:0]  table_id = packet[93:92];
      bit [3:0]  place    = packet[91:88];
      bit [7:0]  index    = packet[87:80];
      bit [63:0] word     = packet[63:0];
      if (table_id == 0 && place < LANES) begin
        int implied = place * 256 + index;
        definition_history[implied].push_back('{position, word});
        invalidated_since_definition[implied] = 0;
        publish_state[implied] = NOT_PUBLISHED;
        touched[implied] = 1;
      end else if (table_id == 1 && place < 8) begin
        dependency[place][index] = word;
      end
    endfunction

    function void accept_read(bit [95:0] packet, bit idle_reads);
      readback_expectation expectation = new;
      expectation.table_id = packet[93:92];
      expectation.place    = packet[91:88];
      expectation.index    = packet[87:80];
      expectation.implied  = expectation.place * 256 + expectation.index;
      expectation.deferred = 0;
      if (expectation.table_id >= 2 && expectation.place < LANES) begin
        if (idle_reads)
          idle_words(expectation.implied, expectation.table_id, expectation.words);
        else
          expectation.deferred = 1;
      end else begin
        expectation.words.push_back(table_word(expectation.table_id, expectation.place, expectation.index));
      end
      reads.push_back(expectation);
    endfunction

    // record checks

    function string describe(result_t result);
      return $sformatf("price %09h quantity %04h slots %011h", result.price, result.quantity,
                       result.short_sequences);
    endfunction

    function string check_result(bit [175:0] record, longint cycle);
      bit [3:0]    lane            = record[173:170];
      bit [7:0]    index           = record[169:162];
      bit [35:0]   price           = record[161:126];
      bit [15:0]   quantity        = record[125:110];
      bit [31:0]   sequence_number        = record[109:78];
      bit [43:0]   short_sequences = record[43:0];
      int          implied;
      int unsigned j;
      int          first;
      int          last;
      int          bound;
      int          matched;
      bit          current_match = 0;
      bit          older_match   = 0;
      result_t     expected;

      if (lane >= LANES)
        return $sformatf("result record names lane %0d", lane);
      if (record[44])
        return "result record has bit 44 set";
      if (sequence_number == 0)
        return "result record carries trigger sequence 0, the state after reset";
      if (!trigger_of_sequence.exists(sequence_number))
        return $sformatf("result record carries trigger sequence %08h of no accepted update", sequence_number);

      j       = trigger_of_sequence[sequence_number];
      implied = lane * 256 + index;
      if (j < last_ordered_trigger)
        return $sformatf("order: record j %0d after a record with j %0d", j, last_ordered_trigger);
      last_ordered_trigger = j;

      if (first_invalidation[implied] == 0 || first_invalidation[implied] > j)
        return $sformatf("implied %0d.%0d published with j %0d but no update up to j named it", lane, index, j);
      phase_records[implied]++;
      if (phase_records[implied] > phase_invalidations[implied])
        return $sformatf("implied %0d.%0d published %0d times after %0d invalidations", lane, index,
                         phase_records[implied], phase_invalidations[implied]);

      // a computation reads one prefix of the stream, so its definition is one in force between
      // update j and update j + 1
      first = definition_before(implied, trigger_position[j]);
      last  = definition_history[implied].size() - 1;
      bound = j < trigger ? definition_before(implied, trigger_position[j + 1]) : last;
      for (int d = first; d <= bound; d++) begin
        result_t candidate = result_at(definition_history[implied][d].word, j);
        if (candidate.computed && candidate.price == price && candidate.quantity == quantity &&
            candidate.short_sequences == short_sequences) begin
          if (d == last)
            current_match = 1;
          else
            older_match = 1;
          matched = d;
        end
      end
      if (!current_match && !older_match) begin
        expected = result_at(definition_history[implied][bound].word, j);
        if (!expected.computed)
          return $sformatf("implied %0d.%0d with no valid slot published (j %0d)", lane, index, j);
        return $sformatf("implied %0d.%0d j %0d: expected %s, got %s", lane, index, j, describe(expected),
                         $sformatf("price %09h quantity %04h slots %011h", price, quantity, short_sequences));
      end

      if (has_record[implied] && price == record_price[implied] && quantity == record_quantity[implied] &&
          definition_written(implied) < trigger_position[record_trigger[implied]])
        return $sformatf("implied %0d.%0d j %0d repeats its last published value (j %0d)", lane, index, j,
                         record_trigger[implied]);

      has_record[implied]      = 1;
      record_trigger[implied]  = j;
      record_price[implied]    = price;
      record_quantity[implied] = quantity;
      record_cycle[implied]    = cycle;

      expected = result_at(definition_history[implied][matched].word, j);
      record_values[implied].push_back('{price, quantity, expected.sequence_word});
      if (current_match) begin
        publish_state[implied] = older_match ? MAYBE : PUBLISHED;
        published[implied]     = '{price, quantity, expected.sequence_word};
      end
      return "";
    endfunction

    function string check_readback(bit [175:0] record, longint cycle);
      readback_expectation expectation;
      bit [63:0] word = record[63:0];
      bit        known = 0;
      if (reads.size() == 0)
        return "readback record with no read outstanding";
      expectation = reads.pop_front();
      if (record[173:172] != expectation.table_id || record[171:168] != expectation.place ||
          record[167:160] != expectation.index)
        return $sformatf("readback header %0d/%0d/%0d, expected table %0d place %0d index %0d",
                         record[173:172], record[171:168], record[167:160], expectation.table_id,
                         expectation.place, expectation.index);
      if (record[159:64] != 0)
        return "readback record has nonzero bits 159:64";
      if (expectation.deferred) begin
        deferred.push_back('{expectation.implied, expectation.table_id, word, cycle});
        return "";
      end
      foreach (expectation.words[w])
        if (expectation.words[w] == word)
          known = 1;
      if (!known)
        return $sformatf("readback table %0d place %0d index %0d: expected %016h, got %016h",
                         expectation.table_id, expectation.place, expectation.index,
                         expectation.words[expectation.words.size() - 1], word);
      return "";
    endfunction

    // a lane may answer a read of table 2 or 3 at any point of its work, so such words are checked
    // against every value the implied published
    function string check_deferred();
      foreach (deferred[d]) begin
        deferred_t item = deferred[d];
        bit known = 0;
        if (item.table_id == 3) begin
          if (item.word[63:54] != 0)
            return $sformatf("table 3 word %016h has nonzero bits 63:54", item.word);
          if (!item.word[52])
            known = item.word[51:0] == 0;
          for (int r = 0; r < record_values[item.implied].size(); r++)
            if (item.word[52] && item.word[51:16] == record_values[item.implied][r].price &&
                item.word[15:0] == record_values[item.implied][r].quantity)
              known = 1;
        end else begin
          known = item.word == 0;
          for (int r = 0; r < record_values[item.implied].size(); r++)
            if (item.word == record_values[item.implied][r].sequence_word)
              known = 1;
        end
        if (!known)
          return $sformatf("readback at cycle %0d of table %0d implied %0d.%0d: %016h was never published",
                           item.cycle, item.table_id, item.implied / 256, item.implied % 256, item.word);
      end
      deferred.delete();
      return "";
    endfunction

    // end state once the engine is idle

    function string check_current(int implied);
      result_t expected = result_at(definition_now(implied), trigger);
      if (publish_state[implied] == NOT_PUBLISHED)
        return $sformatf("implied %0d.%0d has no record under its current definition; expected %s", implied / 256,
                         implied % 256, describe(expected));
      if (published[implied].price != expected.price || published[implied].quantity != expected.quantity ||
          published[implied].sequence_word != expected.sequence_word)
        return $sformatf("implied %0d.%0d last published price %09h quantity %04h, expected %s for the present state",
                         implied / 256, implied % 256, published[implied].price, published[implied].quantity,
                         describe(expected));
      return "";
    endfunction

    function void settled_values(int implied, ref result_t values [$]);
      bit [63:0]   definition = definition_now(implied);
      int unsigned from       = last_invalidation[implied];
      values.delete();
      values.push_back(result_at(definition, from));
      for (int s = 0; s < 4; s++) begin
        int leg = definition[16*s +: 8];
        if (definition[16*s + 15])
          for (int h = leg_history[leg].size() - 1; h > 0 && leg_history[leg][h].trigger > from; h--)
            values.push_back(result_at(definition, leg_history[leg][h].trigger));
      end
    endfunction

    function string settle();
      for (int implied = 0; implied < IMPLIEDS; implied++) begin
        if (touched[implied] && invalidated_since_definition[implied] && has_valid_slot(definition_now(implied))) begin
          result_t values [$];
          bit      known = 0;
          settled_values(implied, values);
          if (publish_state[implied] == NOT_PUBLISHED)
            return $sformatf("implied %0d.%0d was invalidated (j %0d) but never published; expected %s",
                             implied / 256, implied % 256, last_invalidation[implied], describe(values[0]));
          foreach (values[v])
            if (values[v].price == published[implied].price && values[v].quantity == published[implied].quantity)
              known = 1;
          if (!known)
            return $sformatf("implied %0d.%0d last published price %09h quantity %04h, expected %s",
                             implied / 256, implied % 256, published[implied].price,
                             published[implied].quantity, describe(values[0]));
        end
        phase_invalidations[implied] = 0;
        phase_records[implied]       = 0;
      end
      return "";
    endfunction

  endclass

endpackage
