// Reference model of the Ragwort-DIS connection byte streams
package ragwort_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Connections, as the interface specification sizes them
  localparam int NUM_CONN = 10;
  localparam int NUM_SLOTS = 32;
  localparam int SECTOR_BYTES = 512;
  localparam int WIRE_SECTOR_BYTES = 520;
  localparam int MRDSL_CAP = 8320;
  localparam int BHS_BYTES = 48;

  // Register reset values
  localparam bit [31:0] CONN_CFG_RESET = 32'h0000_2000;
  localparam bit [31:0] MAX_BURST_RESET = 32'h0004_0000;
  localparam bit [31:0] MARKER_INT_RESET = 32'h0000_2000;

  // Pseudo-random numbers

  // The bench keeps its own generator so that a run repeats exactly from its
  // seed, whatever the simulator does with $urandom.
  class rng;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // CRC32C, reflected polynomial 0x1EDC6F41
  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    repeat (8)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32c(const ref bit [7:0] bytes[$], input int first, input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++)
      crc = crc32c_byte(crc, bytes[i]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // T10 DIF guard, CRC-16 polynomial 0x8BB7
  function automatic bit [15:0] crc16_t10_byte(bit [15:0] crc, bit [7:0] value);
    crc = crc ^ {value, 8'd0};
    repeat (8)
      crc = crc[15] ? ((crc << 1) ^ 16'h8BB7) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [15:0] crc16_t10(const ref bit [7:0] bytes[$], input int first, input int count);
    bit [15:0] crc;
    crc = 16'h0000;
    for (int i = first; i < first + count; i++)
      crc = crc16_t10_byte(crc, bytes[i]);
    return crc;
  endfunction

  // Host data of a task

  // Every byte follows from the task's unique number and its offset, so the
  // host model can re-send any range for a replay.
  function automatic bit [31:0] host_word32(int uid, int index);
    bit [31:0] x;
    x = 32'(uid) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic bit [7:0] host_byte(int uid, int offset);
    bit [31:0] word;
    word = host_word32(uid, offset >> 2);
    return word[8 * (offset & 3) +: 8];
  endfunction

  function automatic bit [63:0] host_data64(int uid, int offset);
    bit [63:0] data;
    for (int i = 0; i < 8; i++)
      data[8 * i +: 8] = host_byte(uid, offset + i);
    return data;
  endfunction

  // Stream lanes

  typedef enum bit [2:0] {
    LANE_BHS,
    LANE_HDIGEST,
    LANE_DATA,
    LANE_TUPLE,
    LANE_DDIGEST,
    LANE_MARKER
  } lane_kind_e;

  // One 4-byte lane of a connection stream, first byte in bits 7:0. The need
  // field counts the host bytes that must have been accepted before the lane
  // can leave: task bytes for a live lane, PDU payload bytes for a replay.
  typedef struct {
    bit [31:0] data;
    lane_kind_e kind;
    int pdu;
    int index;
    int need;
    int host_end;
    bit bhs_first;
    bit header_last;
    bit pdu_last;
    bit cut;
    int burst;
  } lane_t;

  function automatic string lane_name(lane_t lane);
    string kind;
    case (lane.kind)
      LANE_BHS: kind = "BHS";
      LANE_HDIGEST: kind = "header digest";
      LANE_DATA: kind = "data";
      LANE_TUPLE: kind = "DIF tuple";
      LANE_DDIGEST: kind = "data digest";
      default: kind = "marker";
    endcase
    return $sformatf("%s lane %0d of PDU %0d", kind, lane.index, lane.pdu);
  endfunction

  class task_model;
    int uid;
    int index;
    int conn;
    bit dif;
    bit [31:0] itt;
    int length;
    bit [31:0] ref_tag;
    bit [15:0] app_tag;
    bit [7:0] lun;
    bit [7:0] wire_bytes[$];
    int burst_end[$];
    int burst_order[$];
    int pdus[$];
    int accepted;
    bit desc_accepted;
    longint desc_cycle;
    longint data_cycle;
    int pdus_ranked;

    function bit [127:0] descriptor();
      return {lun, app_tag, ref_tag, 24'(length), itt, 3'b000, dif, 4'(conn), 8'(index)};
    endfunction

    function int burst_of(int need);
      for (int k = 0; k < burst_end.size(); k++)
        if (burst_end[k] >= need)
          return k;
      return burst_end.size() - 1;
    endfunction

    function int burst_first(int k);
      return (k == 0) ? 0 : burst_end[k - 1];
    endfunction
  endclass

  class pdu_model;
    int id;
    int conn;
    int task_uid;
    int task_index;
    bit dif;
    bit hd;
    bit dd;
    int data_sn;
    int buffer_offset;
    int dsl;
    bit final_pdu;
    int host_offset;
    int host_length;
    int length;
    bit [7:0] bytes[$];
    lane_t lanes[$];
    int header_lanes;
    int sent_lanes;
    int slot;
    longint start_cycle;
    int boundary_lanes[$];
    longint boundary_edges[$];
    longint build_after;
    int build_rank;
    bit [7:0] flags_sent;
    bit [31:0] digest_sent;
    int sampled[$];
    int replays_seen;
    bit [7:0] replay_flags;
    bit [31:0] replay_digest;
    bit [31:0] tag_sent;
    bit [31:0] replay_tag;
    bit keep_lanes;
    bit [31:0] lanes_sent[$];
    bit [31:0] lanes_replayed[$];
    int start_count;
    int start_interval;
  endclass

  class conn_model;
    int mrdsl;
    bit hd;
    bit dd;
    bit mk;
    bit [31:0] exp_cmdsn;
    bit [31:0] max_cmdsn;
    int count;
    int interval;
    bit restart;

    function new();
      set_cfg(CONN_CFG_RESET);
      exp_cmdsn = 0;
      max_cmdsn = 0;
      count = 0;
      interval = int'(MARKER_INT_RESET);
      restart = 0;
    endfunction

    function void set_cfg(bit [31:0] value);
      mrdsl = int'(value[13:0]);
      hd = value[16];
      dd = value[17];
      mk = value[18];
    endfunction

    function bit [31:0] cfg();
      return {13'd0, mk, dd, hd, 2'd0, 14'(mrdsl)};
    endfunction
  endclass

  // Segmentation

  // Cuts a data segment of W wire bytes into PDU sizes, with the final flag
  // of each PDU's sequence.
  function automatic void segment(int wire_length, bit dif, int mrdsl_reg, int mbl_reg,
                                  ref int sizes[$], ref bit finals[$]);
    int mrdsl;
    int mbl;
    int remaining;
    int sequence_bytes;
    int sequence_left;
    int piece;
    mrdsl = mrdsl_reg & ~7;
    if (mrdsl > MRDSL_CAP)
      mrdsl = MRDSL_CAP;
    mbl = mbl_reg & ~7;
    sizes.delete();
    finals.delete();
    if (dif && (mrdsl < WIRE_SECTOR_BYTES || mbl < WIRE_SECTOR_BYTES))
      $fatal(1, "model: dif task on a connection with MRDSL %0d, MBL %0d", mrdsl, mbl);
    if (mrdsl < 8 || mbl < 8)
      $fatal(1, "model: MRDSL %0d, MBL %0d below 8", mrdsl, mbl);
    remaining = wire_length;
    while (remaining > 0) begin
      sequence_bytes = (mbl < remaining) ? mbl : remaining;
      if (dif)
        sequence_bytes = sequence_bytes / WIRE_SECTOR_BYTES * WIRE_SECTOR_BYTES;
      sequence_left = sequence_bytes;
      while (sequence_left > 0) begin
        piece = (mrdsl < sequence_left) ? mrdsl : sequence_left;
        if (dif)
          piece = piece / WIRE_SECTOR_BYTES * WIRE_SECTOR_BYTES;
        sizes.push_back(piece);
        finals.push_back(piece == sequence_left);
        sequence_left -= piece;
      end
      remaining -= sequence_bytes;
    end
  endfunction

  function automatic bit [31:0] lane_word(const ref bit [7:0] bytes[$], input int offset);
    return {bytes[offset + 3], bytes[offset + 2], bytes[offset + 1], bytes[offset]};
  endfunction

  // Byte 1: F on the last PDU of a sequence, A only with F
  function automatic bit [7:0] bhs_flags(bit final_pdu, bit acked);
    if (!final_pdu)
      return 8'h00;
    return acked ? 8'hC0 : 8'h80;
  endfunction

  function automatic bit [31:0] big_endian_lane(bit [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Target Transfer Tag: with A, ITT bits 22:0 over the task index and bit
  // 31 clear, else the reserved 0xFFFFFFFF
  function automatic bit [31:0] transfer_tag(bit acked, bit [31:0] itt, int index);
    if (!acked)
      return 32'hFFFF_FFFF;
    return {1'b0, itt[22:0], 8'(index)};
  endfunction

  // Chunk ends for one PDU: after its header when asked, where a host burst
  // that feeds it ends (offsets into the task's host data) and at its end. A
  // burst that completes a sector takes the sector's tuple into its chunk.
  function automatic void apply_cuts(ref lane_t lanes[$], input int burst_ends[$], input bit header_cut,
                                     input bit dif, input int pdu_host_end);
    bit tuple_pending;
    int tuple_lanes;
    tuple_pending = 0;
    tuple_lanes = 0;
    foreach (lanes[i]) begin
      lanes[i].cut = lanes[i].pdu_last || (header_cut && lanes[i].header_last);
      if (lanes[i].kind == LANE_TUPLE && tuple_pending) begin
        tuple_lanes++;
        if (tuple_lanes == 2) begin
          lanes[i].cut = 1;
          tuple_pending = 0;
        end
      end
      if (lanes[i].kind == LANE_DATA && lanes[i].host_end != pdu_host_end) begin
        foreach (burst_ends[k]) begin
          if (burst_ends[k] == lanes[i].host_end) begin
            if (dif && (lanes[i].host_end % SECTOR_BYTES) == 0) begin
              tuple_pending = 1;
              tuple_lanes = 0;
            end else begin
              lanes[i].cut = 1;
            end
          end
        end
      end
    end
  endfunction

  class ragwort_model;
    conn_model conns[NUM_CONN];
    pdu_model pdus[$];
    task_model tasks[$];
    int marker_int;
    int max_burst;
    bit data_ack;
    bit [NUM_CONN-1:0] data_ack_en;

    function new();
      foreach (conns[c])
        conns[c] = new();
      marker_int = int'(MARKER_INT_RESET);
      max_burst = int'(MAX_BURST_RESET);
      data_ack = 0;
      data_ack_en = 0;
    endfunction

    // Core reset: registers to their defaults, marker counts from 0
    function void reset_core();
      foreach (conns[c])
        conns[c] = new();
      marker_int = int'(MARKER_INT_RESET);
      max_burst = int'(MAX_BURST_RESET);
      data_ack = 0;
      data_ack_en = 0;
    endfunction

    // End of a memory test: marker counts from 0, registers kept
    function void restart_markers();
      foreach (conns[c]) begin
        conns[c].count = 0;
        conns[c].interval = marker_int;
        conns[c].restart = 0;
      end
    endfunction

    // The marker count restarts at the first byte of the connection's next
    // PDU, as the other settings take effect there.
    function void write_conn_cfg(int c, bit [31:0] value);
      conns[c].set_cfg(value);
      conns[c].restart = 1;
    endfunction

    // A CONN_CFG write that finds PDUs of the connection already built moves
    // its restart to the first of them, and the markers of that PDU and every
    // later one of the connection are placed again. Segmentation stays as
    // built.
    function void restart_at(pdu_model first);
      conn_model c;
      c = conns[first.conn];
      c.count = first.start_count;
      c.interval = first.start_interval;
      c.restart = 1;
      foreach (pdus[i])
        if (pdus[i].conn == first.conn && pdus[i].id >= first.id)
          build_lanes(tasks[pdus[i].task_uid], pdus[i]);
    endfunction

    function task_model add_task(int index, int conn, bit dif, int length, bit [31:0] itt,
                                 bit [31:0] ref_tag, bit [15:0] app_tag, bit [7:0] lun, int burst_end[$]);
      task_model t;
      int sizes[$];
      bit finals[$];
      int offset;
      t = new();
      t.uid = tasks.size();
      t.index = index;
      t.conn = conn;
      t.dif = dif;
      t.itt = itt;
      t.length = length;
      t.ref_tag = ref_tag;
      t.app_tag = app_tag;
      t.lun = lun;
      t.burst_end = burst_end;
      t.accepted = 0;
      t.desc_accepted = 0;
      t.desc_cycle = 0;
      t.data_cycle = -1;
      t.pdus_ranked = 0;
      tasks.push_back(t);
      if (burst_end.size() == 0 || burst_end[burst_end.size() - 1] != length)
        $fatal(1, "model: bursts of task %0d do not end at its length", t.uid);
      build_wire(t);
      segment(t.wire_bytes.size(), dif, conns[conn].mrdsl, max_burst, sizes, finals);
      offset = 0;
      foreach (sizes[i]) begin
        pdu_model p;
        p = new();
        p.id = pdus.size();
        p.conn = conn;
        p.task_uid = t.uid;
        p.task_index = index;
        p.dif = dif;
        p.hd = conns[conn].hd;
        p.dd = conns[conn].dd;
        p.data_sn = i;
        p.buffer_offset = offset;
        p.dsl = sizes[i];
        p.final_pdu = finals[i];
        p.host_offset = dif ? offset / WIRE_SECTOR_BYTES * SECTOR_BYTES : offset;
        p.host_length = dif ? sizes[i] / WIRE_SECTOR_BYTES * SECTOR_BYTES : sizes[i];
        p.slot = -1;
        p.sent_lanes = 0;
        p.start_cycle = -1;
        p.build_after = -1;
        p.build_rank = -1;
        p.replays_seen = 0;
        build_bytes(t, p);
        build_lanes(t, p);
        pdus.push_back(p);
        t.pdus.push_back(p.id);
        offset += sizes[i];
      end
      return t;
    endfunction

    function void build_wire(task_model t);
      bit [7:0] sector[$];
      bit [15:0] guard;
      bit [31:0] tag;
      t.wire_bytes.delete();
      for (int offset = 0; offset < t.length; offset++)
        t.wire_bytes.push_back(host_byte(t.uid, offset));
      if (!t.dif)
        return;
      if (t.length % SECTOR_BYTES != 0)
        $fatal(1, "model: dif task length %0d", t.length);
      sector = t.wire_bytes;
      t.wire_bytes.delete();
      for (int s = 0; s < t.length / SECTOR_BYTES; s++) begin
        for (int i = 0; i < SECTOR_BYTES; i++)
          t.wire_bytes.push_back(sector[s * SECTOR_BYTES + i]);
        guard = crc16_t10(sector, s * SECTOR_BYTES, SECTOR_BYTES);
        tag = t.ref_tag + 32'(s);
        t.wire_bytes.push_back(guard[15:8]);
        t.wire_bytes.push_back(guard[7:0]);
        t.wire_bytes.push_back(t.app_tag[15:8]);
        t.wire_bytes.push_back(t.app_tag[7:0]);
        t.wire_bytes.push_back(tag[31:24]);
        t.wire_bytes.push_back(tag[23:16]);
        t.wire_bytes.push_back(tag[15:8]);
        t.wire_bytes.push_back(tag[7:0]);
      end
    endfunction

    function void build_bytes(task_model t, pdu_model p);
      bit [7:0] bhs[$];
      bit [31:0] digest;
      bit [31:0] tag;
      conn_model c;
      c = conns[p.conn];
      for (int i = 0; i < BHS_BYTES; i++)
        bhs.push_back(8'h00);
      bhs[0] = 8'h25;
      bhs[1] = bhs_flags(p.final_pdu, data_ack || data_ack_en[p.conn]);
      bhs[5] = 8'(p.dsl >> 16);
      bhs[6] = 8'(p.dsl >> 8);
      bhs[7] = 8'(p.dsl);
      bhs[9] = t.lun;
      tag = transfer_tag(bhs[1][6], t.itt, t.index);
      for (int i = 0; i < 4; i++) begin
        bhs[16 + i] = t.itt[31 - 8 * i -: 8];
        bhs[20 + i] = tag[31 - 8 * i -: 8];
        bhs[28 + i] = c.exp_cmdsn[31 - 8 * i -: 8];
        bhs[32 + i] = c.max_cmdsn[31 - 8 * i -: 8];
        bhs[36 + i] = 8'(p.data_sn >> (24 - 8 * i));
        bhs[40 + i] = 8'(p.buffer_offset >> (24 - 8 * i));
      end
      p.bytes = bhs;
      if (p.hd) begin
        digest = crc32c(bhs, 0, BHS_BYTES);
        for (int i = 0; i < 4; i++)
          p.bytes.push_back(digest[8 * i +: 8]);
      end
      for (int i = 0; i < p.dsl; i++)
        p.bytes.push_back(t.wire_bytes[p.buffer_offset + i]);
      if (p.dd) begin
        digest = crc32c(t.wire_bytes, p.buffer_offset, p.dsl);
        for (int i = 0; i < 4; i++)
          p.bytes.push_back(digest[8 * i +: 8]);
      end
      p.length = p.bytes.size();
      p.header_lanes = p.hd ? 13 : 12;
    endfunction

    // Lanes of one PDU in its connection stream, with markers
    function void build_lanes(task_model t, pdu_model p);
      conn_model c;
      int lanes;
      int data_lanes;
      c = conns[p.conn];
      lanes = p.length / 4;
      data_lanes = p.dsl / 4;
      p.lanes.delete();
      p.start_count = c.count;
      p.start_interval = c.interval;
      if (c.restart) begin
        c.count = 0;
        c.interval = marker_int;
        c.restart = 0;
      end
      for (int j = 0; j < lanes; j++) begin
        lane_t lane;
        int segment_offset;
        lane.data = lane_word(p.bytes, 4 * j);
        lane.pdu = p.id;
        lane.index = j;
        lane.bhs_first = (j == 0);
        lane.header_last = (j == p.header_lanes - 1);
        lane.pdu_last = (j == lanes - 1);
        lane.host_end = -1;
        lane.cut = 0;
        segment_offset = 4 * (j - p.header_lanes);
        if (j < 12) begin
          lane.kind = LANE_BHS;
          lane.need = p.host_offset + 1;
        end else if (j < p.header_lanes) begin
          lane.kind = LANE_HDIGEST;
          lane.need = p.host_offset + 1;
        end else if (j < p.header_lanes + data_lanes) begin
          int sector_offset;
          int sector;
          sector = segment_offset / WIRE_SECTOR_BYTES;
          sector_offset = segment_offset % WIRE_SECTOR_BYTES;
          if (p.dif && sector_offset >= SECTOR_BYTES) begin
            lane.kind = LANE_TUPLE;
            lane.need = p.host_offset + (sector + 1) * SECTOR_BYTES;
          end else if (p.dif) begin
            lane.kind = LANE_DATA;
            lane.host_end = p.host_offset + sector * SECTOR_BYTES + sector_offset + 4;
            lane.need = lane.host_end;
          end else begin
            lane.kind = LANE_DATA;
            lane.host_end = p.host_offset + segment_offset + 4;
            lane.need = lane.host_end;
          end
        end else begin
          lane.kind = LANE_DDIGEST;
          lane.need = p.host_offset + p.host_length;
        end
        lane.burst = t.burst_of(lane.need);
        if (c.mk && c.count == c.interval) begin
          lane_t marker;
          bit [31:0] pointer;
          pointer = (j == 0) ? 0 : 32'(p.length - 4 * j);
          marker = lane;
          marker.kind = LANE_MARKER;
          marker.data = big_endian_lane(pointer);
          marker.bhs_first = 0;
          marker.header_last = 0;
          marker.pdu_last = 0;
          marker.host_end = -1;
          p.lanes.push_back(marker);
          p.lanes.push_back(marker);
          c.count = 0;
          c.interval = marker_int;
        end
        p.lanes.push_back(lane);
        if (c.mk)
          c.count += 4;
      end
      begin
        int ends[$];
        foreach (t.burst_end[k])
          ends.push_back(t.burst_end[k]);
        apply_cuts(p.lanes, ends, 0, p.dif, p.host_offset + p.host_length);
      end
    endfunction

    // A BHS lane as the block built it. A register written while the header
    // is loaded can show either value, so the bench fixes byte 1, ExpCmdSN and
    // MaxCmdSN once it sees them, and the header digest and every later
    // replay follow.
    function void set_bhs_lane(pdu_model p, int index, bit [31:0] value);
      bit [31:0] digest;
      for (int i = 0; i < 4; i++)
        p.bytes[4 * index + i] = value[8 * i +: 8];
      if (p.hd) begin
        digest = crc32c(p.bytes, 0, BHS_BYTES);
        for (int i = 0; i < 4; i++)
          p.bytes[BHS_BYTES + i] = digest[8 * i +: 8];
      end
      foreach (p.lanes[i]) begin
        if (p.lanes[i].kind == LANE_BHS && p.lanes[i].index == index)
          p.lanes[i].data = lane_word(p.bytes, 4 * index);
        if (p.lanes[i].kind == LANE_HDIGEST)
          p.lanes[i].data = lane_word(p.bytes, BHS_BYTES);
        if (p.lanes[i].index > 12)
          break;
      end
    endfunction

    // Byte 1 as seen, with the Target Transfer Tag that follows from it
    function void set_flags(pdu_model p, bit [7:0] flags);
      bit [31:0] value;
      value = lane_word(p.bytes, 0);
      value[15:8] = flags;
      set_bhs_lane(p, 0, value);
      set_bhs_lane(p, 5, big_endian_lane(transfer_tag(flags[6], tasks[p.task_uid].itt, p.task_index)));
    endfunction

    // Lanes of a replay: the original lanes, chunked at the header end, the
    // replay burst ends (offsets into the PDU's host data) and the PDU end.
    function void replay_lanes(pdu_model p, int payload_ends[$], ref lane_t lanes[$]);
      replay_part(p, payload_ends, p.lanes.size(), lanes);
    endfunction

    // The first count lanes of a replay. A partial replay stops where the
    // live PDU stood when the replay started, and its last burst ends there.
    function void replay_part(pdu_model p, int payload_ends[$], int count, ref lane_t lanes[$]);
      int ends[$];
      lanes = p.lanes;
      foreach (payload_ends[k])
        ends.push_back(p.host_offset + payload_ends[k]);
      apply_cuts(lanes, ends, 1, p.dif, p.host_offset + p.host_length);
      while (lanes.size() > count)
        void'(lanes.pop_back());
      if (count < p.lanes.size() && count > 0)
        lanes[count - 1].cut = 1;
      // Header lanes, and a marker ahead of them, need no payload
      foreach (lanes[i])
        lanes[i].need = (lanes[i].need == p.host_offset + 1) ? 0 : lanes[i].need - p.host_offset;
    endfunction

    // Lanes up to the end of the header, markers inside it included
    function int header_part(pdu_model p);
      foreach (p.lanes[i])
        if (p.lanes[i].header_last)
          return i + 1;
      return 0;
    endfunction

    // Lanes that the live PDU had sent by the given edge, counted at chunk
    // ends only, since a replay's header chunk takes the output nowhere else.
    // The header always counts, because a replay sends it from the record.
    function int sent_part(pdu_model p, longint at_edge);
      int count;
      count = header_part(p);
      foreach (p.boundary_edges[k])
        if (p.boundary_edges[k] <= at_edge && p.boundary_lanes[k] > count)
          count = p.boundary_lanes[k];
      return count;
    endfunction

    // Host data bytes in the first count lanes
    function int part_payload(pdu_model p, int count);
      int bytes;
      bytes = 0;
      for (int i = 0; i < count && i < p.lanes.size(); i++)
        if (p.lanes[i].kind == LANE_DATA && p.lanes[i].host_end - p.host_offset > bytes)
          bytes = p.lanes[i].host_end - p.host_offset;
      return bytes;
    endfunction

    // PDU bytes ahead of each marker of a PDU
    function void marker_offsets(pdu_model p, ref int offsets[$]);
      int bytes;
      offsets.delete();
      bytes = 0;
      foreach (p.lanes[i]) begin
        if (p.lanes[i].kind != LANE_MARKER)
          bytes += 4;
        else if (i == 0 || p.lanes[i - 1].kind != LANE_MARKER)
          offsets.push_back(bytes);
      end
    endfunction

    function int part_kind_lanes(pdu_model p, int count, lane_kind_e kind);
      int lanes;
      lanes = 0;
      for (int i = 0; i < count && i < p.lanes.size(); i++)
        if (p.lanes[i].kind == kind)
          lanes++;
      return lanes;
    endfunction
  endclass

  // Known answers
  function automatic int self_test();
    bit [7:0] bytes[$];
    bit [31:0] crc;
    bit [15:0] guard;
    int failures;
    int sizes[$];
    bit finals[$];
    ragwort_model model;
    task_model t;
    pdu_model p;
    failures = 0;

    // RFC 3720 (iSCSI), Appendix B.4: 32 bytes of zeros give AA 36 91 8A
    bytes.delete();
    repeat (32)
      bytes.push_back(8'h00);
    crc = crc32c(bytes, 0, 32);
    if (crc != 32'h8A91_36AA) begin
      $display("model self-test: CRC32C of 32 zero bytes is %08h", crc);
      failures++;
    end

    // RFC 3720, Appendix B.4: 32 bytes of 0xFF give 43 AB A8 62
    bytes.delete();
    repeat (32)
      bytes.push_back(8'hFF);
    crc = crc32c(bytes, 0, 32);
    if (crc != 32'h62A8_AB43) begin
      $display("model self-test: CRC32C of 32 bytes 0xFF is %08h", crc);
      failures++;
    end

    // RFC 3720, Appendix B.4: incrementing bytes 00 to 1F give 4E 79 DD 46
    bytes.delete();
    for (int i = 0; i < 32; i++)
      bytes.push_back(8'(i));
    crc = crc32c(bytes, 0, 32);
    if (crc != 32'h46DD_794E) begin
      $display("model self-test: CRC32C of bytes 00 to 1F is %08h", crc);
      failures++;
    end

    // RFC 3720, Appendix B.4: decrementing bytes 1F to 00 give 5C DB 3F 11
    bytes.delete();
    for (int i = 31; i >= 0; i--)
      bytes.push_back(8'(i));
    crc = crc32c(bytes, 0, 32);
    if (crc != 32'h113F_DB5C) begin
      $display("model self-test: CRC32C of bytes 1F to 00 is %08h", crc);
      failures++;
    end

    // SBC-3 (SCSI Block Commands), section 4.22: "123456789" gives 0xD0DB
    bytes = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    guard = crc16_t10(bytes, 0, 9);
    if (guard != 16'hD0DB) begin
      $display("model self-test: T10 CRC-16 of \"123456789\" is %04h", guard);
      failures++;
    end

    // Segmentation examples with MRDSL 8,192 and MBL 262,144
    segment(8192, 0, 8192, 262144, sizes, finals);
    if (sizes.size() != 1 || sizes[0] != 8192 || !finals[0]) begin
      $display("model self-test: 8 KB without dif gives %p", sizes);
      failures++;
    end
    segment(8320, 1, 8192, 262144, sizes, finals);
    if (sizes.size() != 2 || sizes[0] != 7800 || sizes[1] != 520) begin
      $display("model self-test: 8 KB with dif gives %p", sizes);
      failures++;
    end

    // DataACK example: MBL 16,384, MRDSL 8,192 and a 32 KB task without dif
    // give byte 1 of 00, C0, 00, C0 with DATA_ACK set
    model = new();
    model.max_burst = 16384;
    model.data_ack = 1;
    model.write_conn_cfg(3, 32'h0001_2000);
    t = model.add_task(4, 3, 0, 32768, 32'h4, 32'h0, 16'h0, 8'h0, '{32768});
    if (t.pdus.size() != 4 || model.pdus[0].bytes[1] != 8'h00 || model.pdus[1].bytes[1] != 8'hC0
        || model.pdus[2].bytes[1] != 8'h00 || model.pdus[3].bytes[1] != 8'hC0) begin
      $display("model self-test: DataACK example gives %0d PDUs", t.pdus.size());
      failures++;
    end

    // Target Transfer Tag of that task, index 4 and ITT 4, and of index 255
    // with every ITT bit but bit 0 set
    if (model.pdus[1].bytes[20] != 8'h00 || model.pdus[1].bytes[21] != 8'h00 || model.pdus[1].bytes[22] != 8'h04
        || model.pdus[1].bytes[23] != 8'h04 || model.pdus[0].bytes[20] != 8'hFF || model.pdus[0].bytes[23] != 8'hFF) begin
      $display("model self-test: Target Transfer Tag %02h%02h%02h%02h with A, expected 00000404",
               model.pdus[1].bytes[20], model.pdus[1].bytes[21], model.pdus[1].bytes[22], model.pdus[1].bytes[23]);
      failures++;
    end
    if (transfer_tag(1, 32'hFFFF_FFFE, 255) != 32'h7FFF_FEFF || transfer_tag(0, 32'h4, 4) != 32'hFFFF_FFFF) begin
      $display("model self-test: Target Transfer Tag of ITT FFFFFFFE, index 255 is %08h",
               transfer_tag(1, 32'hFFFF_FFFE, 255));
      failures++;
    end

    // The same task on a connection with its DATA_ACK_EN bit set, and on its
    // neighbours without
    for (int c = 2; c <= 4; c++) begin
      model = new();
      model.max_burst = 16384;
      model.data_ack_en = 10'b00_0000_1000;
      model.write_conn_cfg(c, 32'h0001_2000);
      t = model.add_task(4, c, 0, 32768, 32'h4, 32'h0, 16'h0, 8'h0, '{32768});
      if (model.pdus[0].bytes[1] != 8'h00 || model.pdus[1].bytes[1] != ((c == 3) ? 8'hC0 : 8'h80)
          || model.pdus[2].bytes[1] != 8'h00 || model.pdus[3].bytes[1] != ((c == 3) ? 8'hC0 : 8'h80)) begin
        $display("model self-test: DATA_ACK_EN 008 gives byte 1 %02h, %02h on connection %0d", model.pdus[0].bytes[1],
                 model.pdus[1].bytes[1], c);
        failures++;
      end
    end

    // Flags and ExpCmdSN fixed later give the same lanes as values known at
    // the start
    begin
      ragwort_model plain;
      plain = new();
      plain.max_burst = 16384;
      plain.write_conn_cfg(3, 32'h0005_2000);
      plain.conns[3].count = 8188;
      plain.conns[3].restart = 0;
      model = new();
      model.max_burst = 16384;
      model.data_ack = 1;
      model.write_conn_cfg(3, 32'h0005_2000);
      model.conns[3].count = 8188;
      model.conns[3].restart = 0;
      model.conns[3].exp_cmdsn = 32'h1234_5678;
      t = plain.add_task(4, 3, 0, 32768, 32'h4, 32'h0, 16'h0, 8'h0, '{32768});
      t = model.add_task(4, 3, 0, 32768, 32'h4, 32'h0, 16'h0, 8'h0, '{32768});
      plain.set_flags(plain.pdus[1], 8'hC0);
      plain.set_bhs_lane(plain.pdus[1], 7, big_endian_lane(32'h1234_5678));
      for (int i = 0; i < 16; i++) begin
        if (plain.pdus[1].lanes[i].data != model.pdus[1].lanes[i].data) begin
          $display("model self-test: flags and ExpCmdSN set after the build give lane %0d %08h, not %08h", i,
                   plain.pdus[1].lanes[i].data, model.pdus[1].lanes[i].data);
          failures++;
          break;
        end
      end
    end

    // Marker example: count 8,188 at the start of a PDU with header digest
    model = new();
    model.write_conn_cfg(0, 32'h0005_2000);
    model.conns[0].count = 8188;
    model.conns[0].restart = 0;
    t = model.add_task(1, 0, 0, 64, 32'h1, 32'h0, 16'h0, 8'h0, '{64});
    p = model.pdus[0];
    if (p.lanes[0].kind != LANE_BHS || p.lanes[1].kind != LANE_MARKER
        || p.lanes[1].data != big_endian_lane(32'(p.length - 4)) || p.lanes[2].data != p.lanes[1].data) begin
      $display("model self-test: marker example misplaced");
      failures++;
    end

    // The same with CONN_CFG written before the task: the count restarts at
    // the BHS, so no marker falls inside it
    model = new();
    model.write_conn_cfg(0, 32'h0005_2000);
    model.conns[0].count = 8188;
    model.conns[0].restart = 0;
    model.write_conn_cfg(0, 32'h0005_2000);
    t = model.add_task(1, 0, 0, 64, 32'h1, 32'h0, 16'h0, 8'h0, '{64});
    foreach (model.pdus[0].lanes[i])
      if (model.pdus[0].lanes[i].kind == LANE_MARKER) begin
        $display("model self-test: marker at lane %0d after a CONN_CFG write", i);
        failures++;
        break;
      end

    // MARKER_INT 700 and a task of PDUs of 8,248 and 4,152 bytes. Unwritten,
    // the count runs on from 548 into the second PDU. A CONN_CFG write during
    // the first PDU restarts it at the second PDU's BHS.
    begin
      int offsets[$];
      int first[$];
      model = new();
      model.marker_int = 700;
      model.write_conn_cfg(0, 32'h0007_2000);
      t = model.add_task(1, 0, 0, 12288, 32'h1, 32'h0, 16'h0, 8'h0, '{1024, 12288});
      model.marker_offsets(model.pdus[0], first);
      model.marker_offsets(model.pdus[1], offsets);
      if (first.size() != 11 || first[0] != 700 || first[1] != 1400 || offsets[0] != 152) begin
        $display("model self-test: MARKER_INT 700 gives markers at %p and %p", first, offsets);
        failures++;
      end
      model.write_conn_cfg(0, 32'h0007_2000);
      model.restart_at(model.pdus[1]);
      model.marker_offsets(model.pdus[1], offsets);
      if (offsets.size() != 5 || offsets[0] != 700 || offsets[4] != 3500) begin
        $display("model self-test: markers after a CONN_CFG write in mid-task at %p", offsets);
        failures++;
      end
    end

    // Tuple of a 512-byte sector
    model = new();
    model.write_conn_cfg(1, 32'h0000_0208);
    t = model.add_task(2, 1, 1, 512, 32'h2, 32'h1000, 16'hABCD, 8'h0, '{512});
    guard = crc16_t10(t.wire_bytes, 0, SECTOR_BYTES);
    if (t.wire_bytes.size() != 520 || t.wire_bytes[512] != guard[15:8] || t.wire_bytes[514] != 8'hAB
        || t.wire_bytes[519] != 8'h00 || t.wire_bytes[518] != 8'h10) begin
      $display("model self-test: tuple layout");
      failures++;
    end

    // Partial replay example: an 8 KB dif PDU whose live burst ended after
    // 4,096 bytes has sent 4,096 bytes and 8 tuples, and a replay then sends
    // the header chunk and those, without the data digest
    model = new();
    model.write_conn_cfg(2, 32'h0003_2080);
    t = model.add_task(3, 2, 1, 8192, 32'h3, 32'h0, 16'h0, 8'h0, '{4096, 8192});
    p = model.pdus[0];
    foreach (p.lanes[i])
      if (p.lanes[i].cut && p.boundary_lanes.size() == 0) begin
        p.boundary_lanes.push_back(i + 1);
        p.boundary_edges.push_back(10);
      end
    begin
      lane_t replay[$];
      int count;
      count = model.sent_part(p, 10);
      model.replay_part(p, '{4096}, count, replay);
      if (model.sent_part(p, 9) != 13 || model.part_payload(p, count) != 4096
          || model.part_kind_lanes(p, count, LANE_TUPLE) != 16 || model.part_kind_lanes(p, count, LANE_DDIGEST) != 0
          || !replay[12].cut || !replay[replay.size() - 1].cut || replay[replay.size() - 1].kind != LANE_TUPLE
          || replay[replay.size() - 1].pdu_last || replay.size() != 13 + 1024 + 16) begin
        $display("model self-test: partial replay example gives %0d lanes, %0d bytes", replay.size(),
                 model.part_payload(p, count));
        failures++;
      end
    end
    return failures;
  endfunction

  // Expected lanes of one stream
  class lane_stream;
    lane_t lanes[$];
  endclass

  // One replay as the TCP engine sees it, from its header chunk to its end.
  // Its lanes are the part of the PDU that had been sent before the first
  // word of its header chunk, or all of them once the PDU's last byte is out.
  class replay_run;
    int slot;
    pdu_model pdu;
    lane_stream stream;
    int payload_ends[$];
    int accepted;
    int sent_lanes;
    bit requested;
    bit request_seen;
    longint present_cycle;
    longint header_cycle;
    int lane_count;
    int length;
    bit partial;
    int tuple_lanes;
    int digest_lanes;
    bit pdu_end_sent;
  endclass

endpackage
