// ----------------------------------------------------------------
// hzb_tb_pkg.sv  Case data, expectations and checks of the bench
// ----------------------------------------------------------------

`timescale 1ns/1ps

package hzb_tb_pkg;

  // ================================================================
  // Run state
  // ================================================================

  string   test_name     = "";
  bit      trace         = 0;
  int      errors        = 0;
  int      error_limit   = 20;
  int      notes         = 0;
  longint  core_cycle    = 0;
  longint  last_activity = 0;
  int      core_epoch    = 0;
  realtime core_fall [$];
  realtime core_rise [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == error_limit) begin
      $display("stopping after %0d failures", error_limit);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 12)
      $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  // ================================================================
  // Bench behaviour, set for each run
  // ================================================================

  int lat_fixed      = 0;
  int lat_min        = 20;
  int lat_max        = 100;
  bit fill_first     = 0;
  bit interleave     = 0;
  bit ready_patterns = 0;
  int b_delay_max    = 0;
  int b_tail_hold    = 0;
  bit aw_hold        = 0;
  bit w_hold         = 0;
  bit done_hold      = 0;
  bit done_random    = 0;
  bit b_pauses       = 0;
  bit timing_checks  = 1;
  int write_stall    = 0;
  int write_slow     = 0;
  bit fill_pair      = 0;

  // The hit latency shows at the ports as the time from the R beat of a
  // command's first metadata fill to the AR of its first depth read. The
  // bound is eight registers of fixed path (R pin, fill register, tag
  // write, bank write, line count, issue, read queue, AR pin) and the hit
  // latency limit of six, plus a cycle for each walk position ahead of the
  // tile and for each later fill that takes a slot.
  localparam int FILL_TO_READ = 14;

  // A fill may run at most eight lines ahead of the walker. The walker's
  // position is bounded from above by its last depth read, one position
  // a cycle since then, and this slack for the pipeline and read queue
  // between issue and AR.
  localparam int WALK_SLACK = 64;

  // Review case S1: the held fill is due PAIR_DELAY cycles after the
  // pair is armed, and AW and W stall for PAIR_STALL cycles up to
  // PAIR_LEAD cycles after it.
  localparam int PAIR_DELAY = 1200;
  localparam int PAIR_STALL = 600;
  localparam int PAIR_LEAD  = 20;

  // ================================================================
  // Observations shared by the models
  // ================================================================

  int     l2_aw_unpaired   = 0;
  int     l2_aw_stalled    = 0;
  int     l2_reads_waiting = 0;
  longint l2_last_read     = 0;
  int     rop_done_stalled = 0;
  int     axi_aw_count     = 0;
  int     axi_w_count      = 0;
  int     axi_b_count      = 0;
  int     axi_beats_open   = 0;
  int     writes_checked   = 0;
  int     reads_checked    = 0;
  int     fills_checked    = 0;
  int     statuses_checked = 0;
  int     ring_accesses    = 0;

  // fill pair of review case S1, as the L2 model returned it
  int     pair_taken       = 0;
  longint pair_cycle [2]   = '{0, 0};
  bit     pair_in_stall    = 0;
  bit     pair_ahead       = 0;

  // ================================================================
  // Case data
  // ================================================================

  logic [511:0] mem        [bit [25:0]];
  logic [1:0]   read_resp  [bit [25:0]];
  logic [1:0]   write_resp [bit [25:0]];
  logic [31:0]  param      [string];
  string        group_name  [$];
  int           group_first [$];
  int           group_count [$];

  typedef enum int {
    CMD_WAITING, CMD_SENT, CMD_ACCEPTED, CMD_DONE, CMD_ABANDONED
  } cmd_state_e;

  class command_c;
    int           index;
    logic [127:0] desc;
    logic [7:0]   status;
    bit           rejected;
    longint       depth_base;
    longint       meta_base;
    longint       pyr_base;
    longint       meta_lines;
    longint       offset [8];
    int           width;
    int           height;
    int           blocks_x;
    int           blocks_y;
    int           blocks;
    int unsigned  tiles;
    int unsigned  clear_tiles;
    int unsigned  plane_tiles;
    int unsigned  raw_tiles;
    int           first_read;
    int           writes;
    int           wexp_first;

    cmd_state_e   state;
    int           epoch;
    int           writes_left;
    int           b_left;
    int           reads_left;
    int           fills_left;
    longint       accept_cycle;
    realtime      accept_time;
    realtime      done_time;
    int           level0_writes;
    longint       level0_first;
    longint       level0_last;
    longint       fill0_cycle;
    int           fills_back;
    longint       first_ar_cycle;
    longint       first_depth_cycle;
    longint       last_depth_cycle;
    longint       last_depth_position;
    bit           read_seen;

    function new(int number, logic [127:0] value);
      index          = number;
      desc           = value;
      status         = 0;
      rejected       = 0;
      first_read     = -1;
      writes         = 0;
      wexp_first     = -1;
      state          = CMD_WAITING;
      epoch          = -1;
      writes_left    = 0;
      b_left         = 0;
      reads_left     = 0;
      fills_left     = 0;
      accept_cycle   = 0;
      accept_time    = 0;
      done_time      = 0;
      level0_writes  = 0;
      level0_first   = 0;
      level0_last    = 0;
      fill0_cycle    = -1;
      fills_back     = 0;
      first_ar_cycle = -1;
      first_depth_cycle = -1;
      last_depth_cycle  = -1;
      last_depth_position = 0;
      read_seen      = 0;
      tiles          = 0;
      clear_tiles    = 0;
      plane_tiles    = 0;
      raw_tiles      = 0;
    endfunction

    function bit running();
      return state == CMD_SENT || state == CMD_ACCEPTED;
    endfunction
  endclass

  command_c cmds [$];
  logic [7:0] statuses [$];

  // expected writes, pending ones by line in command order
  bit [25:0]    wexp_line [$];
  logic [63:0]  wexp_strb [$];
  logic [511:0] wexp_data [$];
  int           wexp_cmd  [$];
  int           wexp_at   [bit [25:0]][$];
  bit           wexp_done [bit [25:0]];

  // expected reads in issue order, raw depth reads flagged in bit 0
  int     rd_cmd    [$];
  longint rd_addr   [$];
  int     fill_cmd  [$];
  longint fill_line [$];
  int     fill_back_cmd [$];
  bit     rd_order_broken   = 0;
  bit     fill_order_broken = 0;

  // ROP traffic
  int rop_send     [$];
  int rop_accepted [$];

  // ================================================================
  // Descriptor geometry
  // ================================================================

  function automatic longint ceil_div(longint a, longint b);
    return (a + b - 1) / b;
  endfunction

  function automatic void prepare_command(command_c c);
    longint nodes [7];
    longint depth_end;
    longint meta_end;
    longint pyr_end;
    int     lw;
    int     lh;

    c.depth_base = longint'(c.desc[19:0]) * 4096;
    c.meta_base  = longint'(c.desc[45:20]) * 64;
    c.pyr_base   = longint'(c.desc[65:46]) * 4096;
    c.width      = int'(c.desc[77:66]) + 1;
    c.height     = int'(c.desc[89:78]) + 1;
    c.blocks_x   = int'(ceil_div(c.width, 8));
    c.blocks_y   = int'(ceil_div(c.height, 8));
    c.blocks     = c.blocks_x * c.blocks_y;
    c.meta_lines = ceil_div(c.blocks, 2);

    nodes[0] = 64 * longint'(c.blocks);
    nodes[1] = 16 * longint'(c.blocks);
    nodes[2] = 4 * longint'(c.blocks);
    nodes[3] = c.blocks;
    for (int level = 4; level < 7; level++) begin
      lw = int'(ceil_div(c.blocks_x, 1 << (level - 3)));
      lh = int'(ceil_div(c.blocks_y, 1 << (level - 3)));
      nodes[level] = longint'(lw) * lh;
    end
    c.offset[0] = 0;
    for (int level = 0; level < 7; level++)
      c.offset[level + 1] = c.offset[level] + 64 * ceil_div(8 * nodes[level], 64);

    depth_end  = c.depth_base + 16384 * longint'(c.blocks);
    meta_end   = c.meta_base + 64 * c.meta_lines;
    pyr_end    = c.pyr_base + c.offset[7];
    c.rejected = depth_end > 64'h1_0000_0000 || meta_end > 64'h1_0000_0000
                 || pyr_end > 64'h1_0000_0000;
  endfunction

  // Walks the surface as the block does: tile counts for the counters,
  // the fills and depth reads in issue order, and the first depth read.
  function automatic void walk_command(command_c c);
    logic [511:0] line;
    bit           line_failed;
    bit [25:0]    line_key;
    int           tx;
    int           ty;
    int           state;
    int           position;
    longint       address;

    if (c.rejected)
      return;
    for (longint k = 0; k < c.meta_lines; k++) begin
      fill_cmd.push_back(c.index);
      fill_line.push_back(c.meta_base / 64 + k);
      c.fills_left++;
    end
    for (int b = 0; b < c.blocks; b++) begin
      line_key    = 26'((c.meta_base / 64) + b / 2);
      line        = mem.exists(line_key) ? mem[line_key] : '0;
      line_failed = read_resp.exists(line_key);
      for (int m = 0; m < 64; m++) begin
        tx = 8 * (b % c.blocks_x) + {m[4], m[2], m[0]};
        ty = 8 * (b / c.blocks_x) + {m[5], m[3], m[1]};
        if (tx >= c.width || ty >= c.height)
          continue;
        c.tiles++;
        if (line_failed)
          continue;
        state = int'(line[4 * (64 * (b % 2) + m) +: 4]);
        if (state == 0) begin
          c.clear_tiles++;
          continue;
        end
        position = 64 * b + m;
        address  = c.depth_base + 256 * longint'(position);
        if (state <= 2)
          c.plane_tiles++;
        else
          c.raw_tiles++;
        rd_cmd.push_back(c.index);
        rd_addr.push_back(address | (state > 2 ? 1 : 0));
        c.reads_left++;
        if (c.first_read < 0 && position < 128 && c.reads_left == 1)
          c.first_read = position;
      end
    end
  endfunction

  // ================================================================
  // Case file
  // ================================================================

  function automatic bit blank_line(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#")
        return 1;
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r")
        return 0;
    end
    return 1;
  endfunction

  function automatic bit load_case(string path);
    int           fd;
    int           number;
    int           got;
    string        text;
    string        kind;
    string        key;
    logic [31:0]  address;
    logic [31:0]  value;
    logic [31:0]  count;
    logic [511:0] data;
    logic [63:0]  strobes;
    logic [127:0] desc;
    command_c     c;
    int           index;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open the case file %s", path));
      return 0;
    end
    number = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      number++;
      if (blank_line(text))
        continue;
      got = $sscanf(text, "%s", kind);
      case (kind)
        "P": begin
          got = $sscanf(text, "%s %s %h", kind, key, value);
          if (got == 3)
            param[key] = value;
        end
        "M": begin
          got = $sscanf(text, "%s %h %h", kind, address, data);
          if (got == 3) begin
            if (address[5:0] != 0)
              fail($sformatf("%s line %0d: M address %h is not 64-byte aligned", path, number, address));
            mem[address[31:6]] = data;
          end
        end
        "E": begin
          got = $sscanf(text, "%s %h %h", kind, address, value);
          if (got == 3)
            read_resp[address[31:6]] = value[1:0];
        end
        "B": begin
          got = $sscanf(text, "%s %h %h", kind, address, value);
          if (got == 3)
            write_resp[address[31:6]] = value[1:0];
        end
        "C": begin
          got = $sscanf(text, "%s %h", kind, desc) + 1;
          if (got == 3) begin
            c = new(cmds.size(), desc);
            cmds.push_back(c);
          end
        end
        "W": begin
          got = $sscanf(text, "%s %h %h %h", kind, address, strobes, data) - 1;
          if (got == 3) begin
            if (cmds.size() == 0) begin
              fail($sformatf("%s line %0d: W line ahead of every C line", path, number));
            end else begin
              c = cmds[$];
              if (c.wexp_first < 0)
                c.wexp_first = wexp_line.size();
              c.writes++;
              wexp_at[address[31:6]].push_back(wexp_line.size());
              wexp_line.push_back(address[31:6]);
              wexp_strb.push_back(strobes);
              wexp_data.push_back(data);
              wexp_cmd.push_back(c.index);
              if (address[5:0] != 0)
                fail($sformatf("%s line %0d: W address %h is not 64-byte aligned", path, number, address));
            end
          end
        end
        "S": begin
          got = $sscanf(text, "%s %h", kind, value) + 1;
          if (got == 3)
            statuses.push_back(value[7:0]);
        end
        "G": begin
          got = $sscanf(text, "%s %s %h %h", kind, key, value, count) - 1;
          if (got == 3) begin
            group_name.push_back(key);
            group_first.push_back(int'(value));
            group_count.push_back(int'(count));
          end
        end
        default: got = 0;
      endcase
      if (got != 3) begin
        fail($sformatf("%s line %0d cannot be parsed: %s", path, number, text.substr(0, text.len() - 2)));
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);

    if (cmds.size() == 0) begin
      fail($sformatf("%s holds no command", path));
      return 0;
    end
    if (statuses.size() != cmds.size()) begin
      fail($sformatf("%s holds %0d S lines for %0d commands", path, statuses.size(), cmds.size()));
      return 0;
    end

    foreach (cmds[i]) begin
      c = cmds[i];
      c.status = statuses[i];
      prepare_command(c);
      if (c.rejected != c.status[6])
        fail($sformatf("case command %0d: status %h, but the range check %s it",
                       i, c.status, c.rejected ? "rejects" : "accepts"));
      if (c.rejected && c.writes != 0)
        fail($sformatf("case command %0d is rejected and still lists %0d writes", i, c.writes));
      walk_command(c);
      c.writes_left = c.writes;
    end

    foreach (wexp_line[i]) begin
      c = cmds[wexp_cmd[i]];
      if ({wexp_line[i], 6'd0} < c.pyr_base || {wexp_line[i], 6'd0} >= c.pyr_base + c.offset[7])
        fail($sformatf("case write %h lies outside command %0d's pyramid",
                       {wexp_line[i], 6'd0}, c.index));
    end
    check_case_counters();
    return errors == 0;
  endfunction

  // ================================================================
  // Counters
  // ================================================================

  typedef struct {
    int unsigned commands;
    int unsigned failed;
    int unsigned tiles;
    int unsigned clear_tiles;
    int unsigned plane_tiles;
    int unsigned raw_tiles;
  } counters_t;

  localparam string COUNTER_NAME [6] = '{
    "COMMANDS", "ERRORS", "TILES", "CLEAR_TILES", "PLANE_TILES", "RAW_TILES"
  };

  function automatic int unsigned counter_value(counters_t counts, int which);
    case (which)
      0: return counts.commands;
      1: return counts.failed;
      2: return counts.tiles;
      3: return counts.clear_tiles;
      4: return counts.plane_tiles;
      default: return counts.raw_tiles;
    endcase
  endfunction

  function automatic void add_command(ref counters_t counts, input command_c c);
    counts.commands++;
    if (c.status[6:4] != 0)
      counts.failed++;
    counts.tiles       += c.tiles;
    counts.clear_tiles += c.clear_tiles;
    counts.plane_tiles += c.plane_tiles;
    counts.raw_tiles   += c.raw_tiles;
  endfunction

  function automatic counters_t counters_of(int first, int count);
    counters_t counts = '{default: 0};
    for (int i = first; i < first + count && i < cmds.size(); i++)
      add_command(counts, cmds[i]);
    return counts;
  endfunction

  // commands completed in this core epoch after the given time
  function automatic counters_t counters_since(realtime start);
    counters_t counts = '{default: 0};
    foreach (cmds[i])
      if (cmds[i].state == CMD_DONE && cmds[i].epoch == core_epoch && cmds[i].done_time > start)
        add_command(counts, cmds[i]);
    return counts;
  endfunction

  function automatic int find_group(string name);
    foreach (group_name[i])
      if (group_name[i] == name)
        return i;
    return -1;
  endfunction

  // model's register values against the walk
  function automatic void check_case_counters();
    counters_t counts;
    string     key;
    counts = counters_of(0, cmds.size());
    for (int which = 0; which < 6; which++) begin
      key = {"reg_", COUNTER_NAME[which]};
      if (param.exists(key) && param[key] != counter_value(counts, which))
        fail($sformatf("case %s is %0d, the bench counts %0d", key, param[key], counter_value(counts, which)));
    end
    foreach (group_name[g]) begin
      counts = counters_of(group_first[g], group_count[g]);
      for (int which = 0; which < 6; which++) begin
        key = {"reg_", group_name[g], "_", COUNTER_NAME[which]};
        if (param.exists(key) && param[key] != counter_value(counts, which))
          fail($sformatf("case %s is %0d, the bench counts %0d", key, param[key], counter_value(counts, which)));
      end
    end
  endfunction

  // ================================================================
  // Reads
  // ================================================================

  function automatic void check_read(int id, logic [31:0] address, logic [7:0] len,
                                     longint cycle);
    command_c c;
    longint   wanted;
    longint   line;
    longint   reach;

    if (id == 1) begin
      if (fill_order_broken)
        return;
      if (fill_cmd.size() == 0) begin
        fail($sformatf("metadata fill of %h with no fill outstanding", address));
        fill_order_broken = 1;
        return;
      end
      c = cmds[fill_cmd[0]];
      if (!c.running()) begin
        fail($sformatf("metadata fill of %h before command %0d was sent", address, c.index));
        fill_order_broken = 1;
        return;
      end
      wanted = fill_line[0] * 64;
      if (address != wanted) begin
        fail($sformatf("metadata fill of %h, command %0d line %0d at %h comes next",
                       address, c.index, (wanted - c.meta_base) / 64, 32'(wanted)));
        fill_order_broken = 1;
        return;
      end
      void'(fill_cmd.pop_front());
      void'(fill_line.pop_front());
      fills_checked++;
      line  = (wanted - c.meta_base) / 64;
      reach = c.last_depth_cycle >= 0 ? c.last_depth_position + cycle - c.last_depth_cycle
            : c.fill0_cycle >= 0 ? cycle - c.fill0_cycle : 0;
      if (timing_checks && 128 * (line - 8) > reach + WALK_SLACK)
        fail($sformatf("command %0d fills line %0d, over eight lines ahead of the walker at position %0d at most",
                       c.index, line, reach + WALK_SLACK));
      fill_back_cmd.push_back(c.index);
      c.fills_left--;
      if (!c.read_seen) begin
        c.read_seen      = 1;
        c.first_ar_cycle = cycle;
      end
      return;
    end

    if (rd_order_broken)
      return;
    if (rd_cmd.size() == 0) begin
      fail($sformatf("depth read of %h with no read outstanding", address));
      rd_order_broken = 1;
      return;
    end
    c      = cmds[rd_cmd[0]];
    wanted = rd_addr[0];
    if (!c.running()) begin
      fail($sformatf("depth read of %h before command %0d was sent", address, c.index));
      rd_order_broken = 1;
      return;
    end
    if (address != (wanted & ~64'd1) || (len == 3) != wanted[0]) begin
      fail($sformatf("depth read of %h (%0s), command %0d tile %0d at %h (%0s) comes next",
                     address, len == 3 ? "raw" : "sector", c.index,
                     ((wanted & ~64'd1) - c.depth_base) / 256, 32'(wanted & ~64'd1),
                     wanted[0] ? "raw" : "sector"));
      rd_order_broken = 1;
      return;
    end
    void'(rd_cmd.pop_front());
    void'(rd_addr.pop_front());
    reads_checked++;
    c.last_depth_cycle    = cycle;
    c.last_depth_position = ((wanted & ~64'd1) - c.depth_base) / 256;
    if (c.first_depth_cycle < 0)
      c.first_depth_cycle = cycle;
    if (!c.read_seen) begin
      c.read_seen      = 1;
      c.first_ar_cycle = cycle;
    end
    if (timing_checks && c.first_read >= 0 && c.fill0_cycle >= 0
        && c.reads_left == int'(c.plane_tiles + c.raw_tiles)) begin
      if (trace)
        $display("trace: command %0d first depth read %0d cycles after its first fill, position %0d, %0d fills back",
                 c.index, cycle - c.fill0_cycle, c.first_read, c.fills_back);
      if (cycle - c.fill0_cycle > FILL_TO_READ + c.first_read + c.fills_back - 1)
        fail($sformatf("command %0d: first depth read %0d cycles after its first fill's data (limit %0d)",
                       c.index, cycle - c.fill0_cycle, FILL_TO_READ + c.first_read + c.fills_back - 1));
    end
    c.reads_left--;
  endfunction

  // R beat of a metadata fill taken by the block
  function automatic void fill_data_taken(longint cycle);
    command_c c;
    if (fill_back_cmd.size() == 0)
      return;
    c = cmds[fill_back_cmd.pop_front()];
    if (c.fill0_cycle < 0)
      c.fill0_cycle = cycle;
    c.fills_back++;
  endfunction

  // ================================================================
  // Writes
  // ================================================================

  function automatic string node_of(command_c c, logic [31:0] address, int place);
    longint offset = longint'(address) - c.pyr_base;
    for (int level = 0; level < 7; level++)
      if (offset < c.offset[level + 1])
        return $sformatf("level %0d node %0d", level, (offset - c.offset[level]) / 8 + place);
    return "beyond the pyramid";
  endfunction

  // write against the W lines, giving its command or -1
  function automatic int check_write(logic [31:0] address, logic [63:0] strobes,
                                     logic [511:0] data, longint cycle);
    bit [25:0]    key = address[31:6];
    int           index;
    command_c     c;
    logic [511:0] mask;
    logic [511:0] want;
    logic [511:0] diff;

    if (address[5:0] != 0)
      fail($sformatf("write to %h, which is not 64-byte aligned", address));
    if (!wexp_at.exists(key) || wexp_at[key].size() == 0) begin
      if (wexp_done.exists(key))
        fail($sformatf("second write to line %h", address));
      else
        fail($sformatf("write to line %h, which no W line lists", address));
      return -1;
    end
    index          = wexp_at[key].pop_front();
    wexp_done[key] = 1;
    c              = cmds[wexp_cmd[index]];
    if (!c.running())
      fail($sformatf("write to line %h of command %0d, which is not running", address, c.index));
    if (strobes !== wexp_strb[index])
      fail($sformatf("write to %h (command %0d, %s): strobes %h, expected %h",
                     address, c.index, node_of(c, address, 0), strobes, wexp_strb[index]));
    for (int i = 0; i < 64; i++)
      mask[8 * i +: 8] = {8{wexp_strb[index][i]}};
    want = wexp_data[index];
    diff = (data ^ want) & mask;
    if (diff != 0) begin
      for (int place = 0; place < 8; place++)
        if (diff[64 * place +: 64] != 0) begin
          fail($sformatf("write to %h (command %0d, %s): node %h_%h, expected %h_%h (hi_lo)",
                         address, c.index, node_of(c, address, place),
                         data[64 * place + 32 +: 32], data[64 * place +: 32],
                         want[64 * place + 32 +: 32], want[64 * place +: 32]));
          break;
        end
    end
    c.writes_left--;
    c.b_left++;
    writes_checked++;
    if (longint'(address) - c.pyr_base < c.offset[1]) begin
      if (c.level0_writes == 0)
        c.level0_first = cycle;
      c.level0_last = cycle;
      c.level0_writes++;
    end
    return c.index;
  endfunction

  // ================================================================
  // Commands
  // ================================================================

  function automatic void command_accepted(int index, longint cycle);
    command_c c = cmds[index];
    c.state        = CMD_ACCEPTED;
    c.accept_cycle = cycle;
    c.accept_time  = $realtime;
    c.epoch        = core_epoch;
    rop_accepted.push_back(index);
  endfunction

  // first cycle of rop_done_valid for the oldest command
  function automatic void completion_offered();
    command_c c;
    if (rop_accepted.size() == 0) begin
      fail("rop_done_valid with no command outstanding");
      return;
    end
    c = cmds[rop_accepted[0]];
    if (c.writes_left != 0 || c.b_left != 0)
      fail($sformatf("command %0d offered its completion with %0d writes not made and %0d responses not received",
                     c.index, c.writes_left, c.b_left));
  endfunction

  function automatic void command_completed(logic [7:0] status);
    command_c c;
    if (rop_accepted.size() == 0) begin
      fail($sformatf("completion %h with no command outstanding", status));
      return;
    end
    c = cmds[rop_accepted.pop_front()];
    c.state      = CMD_DONE;
    c.done_time  = $realtime;
    statuses_checked++;
    if (status !== c.status)
      fail($sformatf("command %0d completed with status %h, expected %h", c.index, status, c.status));
    if (c.reads_left != 0 || c.fills_left != 0)
      fail($sformatf("command %0d completed with %0d depth reads and %0d fills not made",
                     c.index, c.reads_left, c.fills_left));
  endfunction

  // running commands abandoned with all they still expect
  function automatic void core_reset_begin();
    int kept [$];
    core_epoch++;
    core_fall.push_back($realtime);
    foreach (cmds[i]) begin
      if (!cmds[i].running())
        continue;
      cmds[i].state = CMD_ABANDONED;
      for (int w = cmds[i].wexp_first; w >= 0 && w < cmds[i].wexp_first + cmds[i].writes; w++) begin
        kept = wexp_at[wexp_line[w]].find(x) with (x != w);
        wexp_at[wexp_line[w]] = kept;
      end
    end
    while (rd_cmd.size() > 0 && cmds[rd_cmd[0]].state == CMD_ABANDONED) begin
      void'(rd_cmd.pop_front());
      void'(rd_addr.pop_front());
    end
    while (fill_cmd.size() > 0 && cmds[fill_cmd[0]].state == CMD_ABANDONED) begin
      void'(fill_cmd.pop_front());
      void'(fill_line.pop_front());
    end
    fill_back_cmd.delete();
    rop_accepted.delete();
    rd_order_broken   = 0;
    fill_order_broken = 0;
  endfunction

  function automatic void core_reset_end();
    core_rise.push_back($realtime);
  endfunction

  // Gives 0 when the core was out of reset throughout the access, 2 when
  // the access met a core reset beyond the synchronizers' reach, and 1
  // when either response is allowed.
  function automatic int core_reset_overlap(realtime start, realtime finish);
    realtime rise;
    int      verdict = 0;
    foreach (core_fall[i]) begin
      rise = i < core_rise.size() ? core_rise[i] : finish + 1.0e6;
      if (start <= rise && finish >= core_fall[i] + 12.0)
        return 2;
      if (!(finish < core_fall[i] || start > rise + 16.0))
        verdict = 1;
    end
    return verdict;
  endfunction

  // ================================================================
  // Register ring transactions, served by the ring master model
  // ================================================================

  logic [31:0] ring_req_header = 0;
  logic [31:0] ring_req_data   = 0;
  bit          ring_req_own    = 0;
  bit          ring_req_busy   = 0;
  bit          ring_req_done   = 0;
  bit          ring_req_sent   = 0;
  bit          ring_res_got    = 0;
  bit          ring_res_err    = 0;
  logic [31:0] ring_res_data   = 0;
  realtime     ring_res_start  = 0;
  realtime     ring_res_finish = 0;
  longint      ring_cycle      = 0;
  int          ring_headers    = 0;

  task automatic ring_transact(input logic [31:0] header, input logic [31:0] data, input bit own,
                               output bit got, output bit err, output logic [31:0] rdata,
                               output realtime start, output realtime finish);
    wait (!ring_req_busy);
    ring_req_header = header;
    ring_req_data   = data;
    ring_req_own    = own;
    ring_req_done   = 0;
    ring_req_sent   = 0;
    ring_res_got    = 0;
    ring_res_err    = 0;
    ring_res_data   = 0;
    ring_res_start  = 0;
    ring_res_finish = 0;
    ring_req_busy   = 1;
    wait (ring_req_done);
    ring_accesses++;
    got           = ring_res_got;
    err           = ring_res_err;
    rdata         = ring_res_data;
    start         = ring_res_start;
    finish        = ring_res_finish;
    ring_req_busy = 0;
  endtask

  function automatic logic [31:0] request_header(bit write, int address, int hop);
    return {1'b0, write, 1'b0, 3'(hop), 14'd0, 10'(address >> 2), 2'b00};
  endfunction

endpackage
