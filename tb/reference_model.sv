package reference_model;
  import d2d_pkg::*;

  typedef enum int {KIND_READ, KIND_WRITE, KIND_FENCE, KIND_BAD} kind_t;
  typedef enum int {LOST_NO, LOST_MAYBE, LOST_YES} lost_t;

  typedef struct {
    kind_t        kind;
    logic [95:0]  hdr;
    logic [511:0] data;
    logic [57:0]  line;
    int           link;
    int           domain;
    longint       seq;
    longint       cycle;
    int           failures;
    bit           loose;
    bit           in_doubt;
    bit           held;
    bit           refused;
  } request_t;

  typedef int queue_t[$];

  typedef struct {
    int           tag;
    int           domain;
    longint       cycle;
    int           depends[$];
    int           stalled[$];
  } fence_t;

  // a far-end memory check that the bench makes on a fence release
  typedef struct {
    int           link;
    logic [57:0]  line;
    logic [511:0] data;
    longint       seq;
    bit           landed;
  } memory_check_t;

  function automatic int link_of(logic [57:0] line);
    logic [1:0] link = '0;
    for (int i = 0; i < 29; i++) begin
      link ^= line[2*i +: 2];
    end
    return int'(link);
  endfunction

  function automatic logic [57:0] line_on_link(logic [57:0] line, int link);
    logic [1:0] now = 2'(link_of(line));
    line[1:0] = line[1:0] ^ now ^ 2'(link);
    return line;
  endfunction

  function automatic logic [511:0] unwritten(logic [57:0] line);
    return {8{6'h2A, line}};
  endfunction

  function automatic logic [95:0] answer_header(logic [95:0] hdr, logic [3:0] opcode, logic [3:0] status);
    hdr[3:0] = opcode;
    hdr[31:28] = status;
    return hdr;
  endfunction

  function automatic kind_t kind_of(logic [3:0] opcode);
    case (opcode)
      OP_READ:  return KIND_READ;
      OP_WRITE: return KIND_WRITE;
      OP_FENCE: return KIND_FENCE;
      default:  return KIND_BAD;
    endcase
  endfunction

  class d2d_model;

    longint serial;
    request_t requests[int];
    logic [511:0] value[logic [57:0]];
    logic [511:0] history[logic [57:0]][$];
    longint history_seq[logic [57:0]][$];
    bit doubt[logic [57:0]];
    int read_order[logic [57:0]][$];
    int domain_writes[256][$];
    lost_t lost[256];
    fence_t fences[$];
    bit unsure[4];
    bit held[4];
    bit refused[4];
    int failures[4];

    int open_reads;
    longint reads_answered;
    longint writes_accepted;
    longint errors_answered;
    longint fences_released;
    longint loose_checks;

    function new();
      for (int n = 0; n < 4; n++) begin
        unsure[n] = 1'b1;
      end
      for (int d = 0; d < 256; d++) begin
        lost[d] = LOST_NO;
      end
    endfunction

    function logic [511:0] expected_line(logic [57:0] line);
      logic [511:0] data;
      if (value.exists(line)) data = value[line];
      else data = unwritten(line);
      return data;
    endfunction

    function int pending_fences();
      return fences.size();
    endfunction

    function bit tag_busy(int tag);
      return requests.exists(tag);
    endfunction

    // domains whose writes no fence has covered yet
    function void open_domains(ref int domains[$]);
      domains.delete();
      for (int d = 0; d < 256; d++) begin
        if (domain_writes[d].size() > 0) domains.push_back(d);
      end
    endfunction

    function void remember(logic [57:0] line, logic [511:0] data, longint seq);
      history[line].push_back(data);
      history_seq[line].push_back(seq);
    endfunction

    function bit ever_held(logic [57:0] line, logic [511:0] data);
      if (data == unwritten(line)) return 1'b1;
      if (!history.exists(line)) return 1'b0;
      for (int i = 0; i < history[line].size(); i++) begin
        if (history[line][i] == data) return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic queue_t without(queue_t list, int tag);
      queue_t kept;
      foreach (list[i]) begin
        if (list[i] != tag) kept.push_back(list[i]);
      end
      return kept;
    endfunction

    function void raise_lost(int domain, lost_t level);
      if (level > lost[domain]) lost[domain] = level;
    endfunction

    // a request taken by the port on this cycle
    function string accept(logic [95:0] hdr, logic [511:0] data, longint cycle);
      request_t request;
      int tag = int'(hdr[27:12]);
      if (requests.exists(tag)) return $sformatf("tag %0d accepted while still outstanding", tag);
      serial++;
      request.kind = kind_of(hdr[3:0]);
      request.hdr = hdr;
      request.line = hdr[89:32];
      request.link = link_of(request.line);
      request.domain = int'(hdr[11:4]);
      request.seq = serial;
      request.cycle = cycle;
      request.failures = failures[request.link];
      request.in_doubt = unsure[request.link];
      request.held = held[request.link];
      request.refused = refused[request.link] && (request.kind == KIND_READ || request.kind == KIND_WRITE);
      request.loose = 1'b0;
      case (request.kind)
        KIND_READ: begin
          request.data = expected_line(request.line);
          request.loose = unsure[request.link] || doubt.exists(request.line);
          read_order[request.line].push_back(tag);
          requests[tag] = request;
          open_reads++;
        end
        KIND_WRITE: begin
          request.data = data;
          writes_accepted++;
          // a write that the top refuses never reaches the far end, so the line keeps its value
          if (!request.refused) begin
            value[request.line] = data;
            remember(request.line, data, serial);
          end
          if (unsure[request.link] && !request.refused) begin
            doubt[request.line] = 1'b1;
            raise_lost(request.domain, LOST_MAYBE);
          end
          foreach (fences[i]) begin
            if (fences[i].domain == request.domain) fences[i].stalled.push_back(tag);
          end
          domain_writes[request.domain].push_back(tag);
          requests[tag] = request;
        end
        KIND_FENCE: begin
          fence_t fence;
          fence.tag = tag;
          fence.domain = request.domain;
          fence.cycle = cycle;
          fence.depends = domain_writes[request.domain];
          fences.push_back(fence);
        end
        default: begin
          request.data = '0;
          requests[tag] = request;
          open_reads++;
        end
      endcase
      return "";
    endfunction

    // a response taken from the port
    function string response(logic [95:0] hdr, logic [511:0] data, longint cycle);
      request_t request;
      int tag = int'(hdr[27:12]);
      logic [3:0] status = hdr[31:28];
      logic [3:0] opcode;
      bit error_allowed;
      if (!requests.exists(tag)) return $sformatf("response %h answers no outstanding request", hdr);
      request = requests[tag];
      error_allowed = request.in_doubt || request.failures != failures[request.link];
      case (request.kind)
        KIND_READ: opcode = OP_READ_RSP;
        KIND_WRITE: opcode = OP_WRITE_RSP;
        default: opcode = OP_READ_RSP;
      endcase
      if (hdr[3:0] != opcode) return $sformatf("tag %0d: opcode %0d, expected %0d", tag, hdr[3:0], opcode);
      if (hdr != answer_header(request.hdr, opcode, status))
        return $sformatf("tag %0d: header %h, expected %h with opcode and status replaced", tag, hdr, request.hdr);
      if (request.refused && status != STATUS_LINK_DOWN)
        return $sformatf("tag %0d: request to link %0d answered with status %0d while the link was disabled", tag, request.link, status);
      case (request.kind)
        KIND_BAD: begin
          if (status != STATUS_BAD_OPCODE) return $sformatf("tag %0d: bad opcode answered with status %0d", tag, status);
          open_reads--;
        end
        KIND_WRITE: begin
          if (status != STATUS_LINK_DOWN) return $sformatf("tag %0d: write answered with status %0d", tag, status);
          if (!error_allowed) return $sformatf("tag %0d: write to link %0d answered with an error while the link was up", tag, request.link);
          errors_answered++;
          domain_writes[request.domain] = without(domain_writes[request.domain], tag);
          foreach (fences[i]) begin
            fences[i].depends = without(fences[i].depends, tag);
            fences[i].stalled = without(fences[i].stalled, tag);
          end
        end
        default: begin
          if (status == STATUS_LINK_DOWN) begin
            if (!error_allowed) return $sformatf("tag %0d: read of line %h on link %0d answered with an error while the link was up", tag, request.line, request.link);
            errors_answered++;
          end else if (status != STATUS_GOOD) begin
            return $sformatf("tag %0d: read answered with status %0d", tag, status);
          end else begin
            if (read_order[request.line].size() == 0 || read_order[request.line][0] != tag)
              return $sformatf("tag %0d: read of line %h answered ahead of an older read of that line", tag, request.line);
            if (request.loose || request.failures != failures[request.link]) begin
              loose_checks++;
              if (!ever_held(request.line, data))
                return $sformatf("tag %0d: read of line %h on link %0d returned data that the line never held (%h..., last written %h...)",
                                 tag, request.line, request.link, data[511:448], request.data[511:448]);
            end else if (data != request.data) begin
              return $sformatf("tag %0d: read of line %h returned %h, expected %h", tag, request.line, data, request.data);
            end
          end
          read_order[request.line] = without(read_order[request.line], tag);
          reads_answered++;
          open_reads--;
        end
      endcase
      if (status != STATUS_GOOD && data != '0) return $sformatf("tag %0d: error response with a nonzero line", tag);
      requests.delete(tag);
      return "";
    endfunction

    // a fence_valid cycle; checks lists what the bench must find in the far-end memories
    function string fence_release(int domain, bit error, longint cycle, ref memory_check_t checks[$]);
      int index = -1;
      fence_t fence;
      bit retired[int];
      queue_t kept;
      string message = "";
      checks.delete();
      foreach (fences[i]) begin
        if (fences[i].domain == domain) begin
          index = i;
          break;
        end
      end
      if (index < 0) return $sformatf("fence_valid for domain %0d with no fence pending", domain);
      fence = fences[index];
      fences.delete(index);
      fences_released++;
      foreach (fence.depends[i]) retired[fence.depends[i]] = 1'b1;
      kept.delete();
      foreach (domain_writes[domain][i]) begin
        if (!retired.exists(domain_writes[domain][i])) kept.push_back(domain_writes[domain][i]);
      end
      domain_writes[domain] = kept;

      foreach (fence.depends[i]) begin
        int tag = fence.depends[i];
        if (requests.exists(tag)) begin
          request_t write = requests[tag];
          bit firm = !write.in_doubt && write.failures == failures[write.link];
          if (firm && write.held && held[write.link])
            message = $sformatf("fence of domain %0d released while the completion of its write to line %h is held on link %0d", domain, write.line, write.link);
          if (firm) checks.push_back('{write.link, write.line, write.data, write.seq, 1'b1});
          requests.delete(tag);
        end
      end
      foreach (fence.stalled[i]) begin
        int tag = fence.stalled[i];
        if (requests.exists(tag) && !requests[tag].in_doubt)
          checks.push_back('{requests[tag].link, requests[tag].line, requests[tag].data, requests[tag].seq, 1'b0});
      end

      if (lost[domain] == LOST_YES && !error) message = $sformatf("fence of domain %0d released without fence_error after a lost write", domain);
      if (lost[domain] == LOST_NO && error) message = $sformatf("fence of domain %0d released with fence_error and no write lost", domain);
      // the release clears the flag, but writes held behind this fence may be lost after it
      lost[domain] = LOST_NO;
      foreach (fences[i]) begin
        if (fences[i].domain == domain && error) lost[domain] = LOST_MAYBE;
      end
      foreach (domain_writes[domain][i]) begin
        int tag = domain_writes[domain][i];
        if (requests.exists(tag) && (requests[tag].in_doubt || requests[tag].failures != failures[requests[tag].link])) lost[domain] = LOST_MAYBE;
      end
      return message;
    endfunction

    // values a line may hold at the far end once the write seq has landed
    function bit landed_value(logic [57:0] line, longint seq, logic [511:0] data);
      if (!history.exists(line)) return 1'b0;
      for (int i = 0; i < history[line].size(); i++) begin
        if (history_seq[line][i] >= seq && history[line][i] == data) return 1'b1;
      end
      return 1'b0;
    endfunction

    // link n is about to go down; certain says that its held completions make every uncovered write on it lost
    function void link_failure(int link, bit certain);
      unsure[link] = 1'b1;
      failures[link]++;
      foreach (requests[tag]) begin
        if (requests[tag].kind == KIND_WRITE && requests[tag].link == link) begin
          doubt[requests[tag].line] = 1'b1;
          raise_lost(requests[tag].domain, certain && requests[tag].held ? LOST_YES : LOST_MAYBE);
        end
      end
    endfunction

    // link n is up again and quiet; lines lists what the bench must read back from the far end
    function void link_recovered(int link, ref logic [57:0] lines[$]);
      unsure[link] = 1'b0;
      lines.delete();
      foreach (doubt[line]) begin
        if (link_of(line) == link) lines.push_back(line);
      end
    endfunction

    function void resync(logic [57:0] line, bit present, logic [511:0] data);
      if (present) value[line] = data;
      else value.delete(line);
      if (present) remember(line, data, serial);
      doubt.delete(line);
    endfunction

    // core_rst_n: every request in flight is forgotten by the block
    function void core_reset();
      foreach (requests[tag]) begin
        if (requests[tag].kind == KIND_WRITE) doubt[requests[tag].line] = 1'b1;
      end
      requests.delete();
      read_order.delete();
      open_reads = 0;
      fences.delete();
      for (int d = 0; d < 256; d++) begin
        domain_writes[d].delete();
        lost[d] = LOST_NO;
      end
      for (int n = 0; n < 4; n++) begin
        unsure[n] = 1'b1;
        failures[n]++;
      end
    endfunction

  endclass

endpackage
