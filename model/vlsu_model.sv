// ============================================================================
// vlsu_model.sv : reference model of the vector memory port
// ============================================================================

package vlsu_model_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int LANES      = 16;
  localparam int BANKS      = 16;
  localparam int BANK_WORDS = 512;

  localparam int OPCODE_INDEXED = 0;
  localparam int OPCODE_STORE   = 1;
  localparam int OPCODE_CONFIG  = 2;

  localparam bit [8:0] ROW_RESET [4] = '{9'h111, 9'h022, 9'h044, 9'h088};

  typedef struct packed {
    bit [2:0]   opcode;
    bit [31:0]  base;
    bit [31:0]  stride;
    bit [255:0] index;
    bit [511:0] wdata;
    bit [15:0]  mask;
  } vlsu_request_t;

  // ==========================================================================
  // One accepted access
  // ==========================================================================

  class vlsu_access;

    vlsu_request_t request;
    bit            config_packet;
    bit            store;
    bit [31:0]     address [LANES];
    bit [15:0]     performed;
    bit [15:0]     faulted;
    bit [3:0]      bank [LANES];
    bit [8:0]      word [LANES];
    int            grants;

    // Expected load data
    bit [31:0]     data [LANES];
    bit [15:0]     known;
    int unsigned   generation [LANES];

    // Words replaced by store lanes
    bit [31:0]     previous [LANES];
    bit [15:0]     previous_known;

    function bit [31:0] lane_data(int lane);
      return request.wdata[32*lane +: 32];
    endfunction

    function string describe();
      string text;
      if (config_packet) begin
        return $sformatf("config base=%08h stride=%08h", request.base, request.stride);
      end
      text = $sformatf("%s %s base=%08h", request.opcode[OPCODE_INDEXED] ? "indexed" : "strided",
                       store ? "store" : "load", request.base);
      if (!request.opcode[OPCODE_INDEXED]) begin
        text = {text, $sformatf(" stride=%0d", $signed(request.stride))};
      end
      text = {text, $sformatf(" mask=%04h performed=%04h faulted=%04h grants=%0d",
                              request.mask, performed, faulted, grants)};
      return text;
    endfunction

  endclass

  // ==========================================================================
  // Physical storage and configuration
  // ==========================================================================

  class vlsu_model;

    bit [31:0]   storage    [BANKS][BANK_WORDS];
    bit          known      [BANKS][BANK_WORDS];
    int unsigned generation [BANKS][BANK_WORDS];

    // Values still possible for a word that a reset may have left half written
    bit [31:0]   choices    [int][$];

    bit [18:0]   window;
    bit [8:0]    rows [4];

    function new();
      forget_all();
      reset_config();
    endfunction

    function void reset_config();
      window = '0;
      for (int k = 0; k < 4; k++) begin
        rows[k] = ROW_RESET[k];
      end
    endfunction

    function void forget_all();
      foreach (known[bank, word]) begin
        known[bank][word]      = 1'b0;
        generation[bank][word] = generation[bank][word] + 1;
      end
      choices.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Address rules
    // ------------------------------------------------------------------------

    function bit [3:0] skew(bit [8:0] middle);
      bit [3:0] result;
      for (int k = 0; k < 4; k++) begin
        result[k] = ^(middle & rows[k]);
      end
      return result;
    endfunction

    function bit [31:0] window_base();
      return {window, 13'b0};
    endfunction

    function bit [12:0] element_offset(bit [3:0] bank, bit [8:0] word);
      return {word, bank ^ skew(word)};
    endfunction

    function bit [31:0] lane_address(vlsu_request_t request, int lane);
      if (request.opcode[OPCODE_INDEXED]) begin
        return request.base + 32'(request.index[16*lane +: 16]);
      end
      return request.base + request.stride * 32'(lane);
    endfunction

    // Bank, word and grant count under the present configuration
    function vlsu_access map(vlsu_request_t request);
      vlsu_access access;
      int         bank_lanes [BANKS];

      access               = new();
      access.request       = request;
      access.config_packet = request.opcode[OPCODE_CONFIG];
      access.store         = !access.config_packet && request.opcode[OPCODE_STORE];
      access.grants        = 0;
      if (access.config_packet) begin
        return access;
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        bank_lanes[bank] = 0;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        bit [31:0] address;
        bit        in_window;

        address                = lane_address(request, lane);
        in_window              = address[31:13] == window;
        access.address[lane]   = address;
        access.word[lane]      = address[12:4];
        access.bank[lane]      = address[3:0] ^ skew(address[12:4]);
        access.performed[lane] = request.mask[lane] && in_window;
        access.faulted[lane]   = request.mask[lane] && !in_window;
        if (access.performed[lane]) begin
          bank_lanes[access.bank[lane]]++;
        end
      end

      // An access with no performed lane still takes one grant cycle
      access.grants = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_lanes[bank] > access.grants) begin
          access.grants = bank_lanes[bank];
        end
      end
      return access;
    endfunction

    // ------------------------------------------------------------------------
    // Accesses in acceptance order
    // ------------------------------------------------------------------------

    function vlsu_access apply(vlsu_request_t request);
      vlsu_access access;
      access = map(request);

      if (access.config_packet) begin
        window  = request.base[31:13];
        rows[0] = request.stride[8:0];
        rows[1] = request.stride[17:9];
        rows[2] = request.stride[26:18];
        rows[3] = request.base[8:0];
        return access;
      end

      // Lane order makes the highest lane's data remain on a shared word
      for (int lane = 0; lane < LANES; lane++) begin
        bit [3:0] bank;
        bit [8:0] word;
        if (!access.performed[lane]) begin
          continue;
        end
        bank = access.bank[lane];
        word = access.word[lane];
        if (access.store) begin
          access.previous[lane]       = storage[bank][word];
          access.previous_known[lane] = known[bank][word];
          storage[bank][word]         = access.lane_data(lane);
          known[bank][word]           = 1'b1;
          generation[bank][word]      = generation[bank][word] + 1;
          choices.delete(slot(bank, word));
        end else begin
          access.data[lane]       = storage[bank][word];
          access.known[lane]      = known[bank][word];
          access.generation[lane] = generation[bank][word];
        end
      end
      return access;
    endfunction

    // ------------------------------------------------------------------------
    // Response comparison
    // ------------------------------------------------------------------------

    // A word unknown at acceptance is learned from the first response that
    // reads it, as long as no store or reset has touched it since.
    function int check(vlsu_access access, bit [511:0] data, bit [15:0] fault, ref string report);
      int errors;
      errors = 0;
      report = "";

      if (fault != access.faulted) begin
        report = {report, $sformatf(" fault expected %04h seen %04h;", access.faulted, fault)};
        errors++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        bit [31:0] seen;
        bit [3:0]  bank;
        bit [8:0]  word;
        seen = data[32*lane +: 32];
        bank = access.bank[lane];
        word = access.word[lane];

        if (!access.performed[lane]) begin
          if (seen != 0) begin
            report = {report, $sformatf(" lane %0d not performed, data %08h;", lane, seen)};
            errors++;
          end
          continue;
        end

        if (access.known[lane]) begin
          if (seen != access.data[lane]) begin
            report = {report, $sformatf(" lane %0d element %08h bank %0d word %0d expected %08h seen %08h;",
                                        lane, access.address[lane], bank, word, access.data[lane], seen)};
            errors++;
          end
          continue;
        end

        if (generation[bank][word] != access.generation[lane]) begin
          continue;
        end

        if (known[bank][word]) begin
          if (seen != storage[bank][word]) begin
            report = {report, $sformatf(" lane %0d bank %0d word %0d read %08h before, now %08h;",
                                        lane, bank, word, storage[bank][word], seen)};
            errors++;
          end
          continue;
        end

        if (choices.exists(slot(bank, word))) begin
          bit allowed;
          allowed = 1'b0;
          foreach (choices[slot(bank, word)][k]) begin
            if (choices[slot(bank, word)][k] == seen) begin
              allowed = 1'b1;
            end
          end
          if (!allowed) begin
            report = {report, $sformatf(" lane %0d bank %0d word %0d holds %08h, no write left that value;",
                                        lane, bank, word, seen)};
            errors++;
            continue;
          end
          choices.delete(slot(bank, word));
        end
        storage[bank][word] = seen;
        known[bank][word]   = 1'b1;
      end
      return errors;
    endfunction

    // ------------------------------------------------------------------------
    // Reset of unfinished stores
    // ------------------------------------------------------------------------

    // Each word that the given stores write may hold its value from before
    // the first of them or any value that one of them wrote. The stores must
    // be listed in acceptance order.
    function void interrupt(vlsu_access stores [$]);
      bit [31:0] possible [int][$];
      bit        anything [int];

      foreach (stores[n]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int key;
          if (!stores[n].performed[lane]) begin
            continue;
          end
          key = slot(stores[n].bank[lane], stores[n].word[lane]);
          if (!anything.exists(key)) begin
            anything[key] = !stores[n].previous_known[lane];
            if (stores[n].previous_known[lane]) begin
              possible[key].push_back(stores[n].previous[lane]);
            end
          end
          possible[key].push_back(stores[n].lane_data(lane));
        end
      end

      foreach (anything[key]) begin
        bit [3:0] bank;
        bit [8:0] word;
        bank = 4'(key / BANK_WORDS);
        word = 9'(key % BANK_WORDS);
        known[bank][word]      = 1'b0;
        generation[bank][word] = generation[bank][word] + 1;
        choices.delete(key);
        if (!anything[key]) begin
          choices[key] = possible[key];
        end
      end
    endfunction

    function int slot(bit [3:0] bank, bit [8:0] word);
      return int'(bank) * BANK_WORDS + int'(word);
    endfunction

    function int unknown_words();
      int count;
      count = 0;
      foreach (known[bank, word]) begin
        if (!known[bank][word]) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
