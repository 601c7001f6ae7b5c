package stlb_page_table_pkg;

  import stlb_model_pkg::*;

  typedef struct packed {
    logic [7:0]  vmid;
    logic [15:0] asid;
    logic        global_page;
    logic [1:0]  size;
    logic [35:0] vpn;
  } mapping_key_t;

  typedef struct {
    translation_t data;
    longint       superseded_at;
    longint       dead_at;
    int           invalidation;
  } version_t;

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic page_key_t make_key(logic [7:0] vmid, logic [15:0] asid, logic [35:0] vpn);
    page_key_t key;
    key.vmid = vmid;
    key.asid = asid;
    key.vpn = vpn;
    return key;
  endfunction

  // Translations the walker returns, with every superseded version kept until an ack removes it
  class page_table;

    version_t mappings [mapping_key_t][$];
    int       serial;

    function new();
      serial = 1;
    endfunction

    function translation_t default_translation(page_key_t key);
      translation_t data;
      logic [63:0] hash;
      hash = mix({key.vmid, key.asid, key.vpn, 4'h5});
      data.fault = 1'b0;
      data.size = 2'd0;
      data.global_page = 1'b0;
      data.ppn = hash[39:0];
      data.attr = hash[63:50];
      return data;
    endfunction

    function mapping_key_t mapping_of(logic [7:0] vmid, logic [15:0] asid, logic [35:0] vpn, int size,
                                      bit global_page);
      mapping_key_t mapping;
      mapping.vmid = vmid;
      mapping.asid = global_page ? 16'h0 : asid;
      mapping.global_page = global_page;
      mapping.size = 2'(size);
      mapping.vpn = vpn & ~size_mask(size);
      return mapping;
    endfunction

    // New mapping, or a new version of an existing one
    function translation_t map(logic [7:0] vmid, logic [15:0] asid, logic [35:0] vpn, int size, bit global_page,
                               bit fault, longint cycle);
      mapping_key_t mapping;
      version_t version;
      logic [63:0] hash;
      mapping = mapping_of(vmid, asid, vpn, size, global_page);
      hash = mix({mapping, 1'b0} ^ (64'(serial) << 40));
      serial++;
      version.data.fault = fault;
      version.data.size = 2'(size);
      version.data.global_page = global_page;
      version.data.ppn = hash[39:0] & ~ppn_mask(size);
      version.data.attr = hash[53:40];
      version.superseded_at = NEVER;
      version.dead_at = NEVER;
      version.invalidation = 0;
      if (!mappings.exists(mapping) && size == 0 && !global_page) begin
        version_t first;
        first.data = default_translation(make_key(vmid, asid, vpn));
        first.superseded_at = cycle;
        first.dead_at = NEVER;
        first.invalidation = 0;
        mappings[mapping].push_back(first);
      end else if (mappings.exists(mapping)) begin
        mappings[mapping][mappings[mapping].size() - 1].superseded_at = cycle;
      end
      mappings[mapping].push_back(version);
      return version.data;
    endfunction

    // Current translation, as a walk would read it now
    function translation_t walk(page_key_t key);
      for (int size = 3; size >= 0; size--) begin
        for (int g = 1; g >= 0; g--) begin
          mapping_key_t mapping;
          mapping = mapping_of(key.vmid, key.asid, key.vpn, size, g != 0);
          if (mappings.exists(mapping)) begin
            return mappings[mapping][mappings[mapping].size() - 1].data;
          end
        end
      end
      return default_translation(key);
    endfunction

    function bit translation_matches(translation_t data, bit hit, logic [39:0] ppn, logic [13:0] attr, logic [1:0] size);
      if (data.fault) begin
        return !hit;
      end
      return hit && size == data.size && ppn == (data.ppn & ~ppn_mask(data.size)) && attr == data.attr;
    endfunction

    // A response is legal when it carries the current version or one whose removal was acked after the lookup
    function bit acceptable(page_key_t key, longint accepted_at, bit hit, logic [39:0] ppn, logic [13:0] attr,
                            logic [1:0] size);
      bit mapped;
      mapped = 1'b0;
      for (int s = 3; s >= 0; s--) begin
        for (int g = 1; g >= 0; g--) begin
          mapping_key_t mapping;
          mapping = mapping_of(key.vmid, key.asid, key.vpn, s, g != 0);
          if (!mappings.exists(mapping)) begin
            continue;
          end
          mapped = 1'b1;
          for (int v = 0; v < mappings[mapping].size(); v++) begin
            version_t version;
            version = mappings[mapping][v];
            if (version.dead_at >= accepted_at && translation_matches(version.data, hit, ppn, attr, size)) begin
              return 1'b1;
            end
          end
        end
      end
      if (!mapped) begin
        return translation_matches(default_translation(key), hit, ppn, attr, size);
      end
      return 1'b0;
    endfunction

    function bit invalidation_removes(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid,
                                      mapping_key_t mapping);
      entry_t e;
      e = '0;
      e.vmid = mapping.vmid;
      e.asid = mapping.asid;
      e.global_page = mapping.global_page;
      e.size = mapping.size;
      e.vpn = mapping.vpn;
      return invalidation_covers(kind, vpn, asid, vmid, e);
    endfunction

    // Superseded versions that this invalidation covers die at its ack
    function void invalidation_accepted(int number, int kind, logic [35:0] vpn, logic [15:0] asid,
                                        logic [7:0] vmid, longint cycle);
      foreach (mappings[mapping]) begin
        if (!invalidation_removes(kind, vpn, asid, vmid, mapping)) begin
          continue;
        end
        for (int v = 0; v < mappings[mapping].size(); v++) begin
          if (mappings[mapping][v].superseded_at <= cycle && mappings[mapping][v].dead_at == NEVER
              && mappings[mapping][v].invalidation == 0) begin
            mappings[mapping][v].invalidation = number;
          end
        end
      end
    endfunction

    function void invalidation_acked(int number, longint cycle);
      foreach (mappings[mapping]) begin
        for (int v = 0; v < mappings[mapping].size(); v++) begin
          if (mappings[mapping][v].invalidation == number) begin
            mappings[mapping][v].dead_at = cycle;
          end
        end
      end
    endfunction

  endclass

endpackage
