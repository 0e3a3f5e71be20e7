// ============================================================================
// tte_bench.sv : scoreboard, register port driver and tests
// ============================================================================

`timescale 1ns/1ps

package tte_bench_pkg;

    import tte_model_pkg::*;
    import tte_packet_pkg::*;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam bit [15:0] REG_ID            = 16'h0000;
    localparam bit [15:0] REG_STATUS        = 16'h0001;
    localparam bit [15:0] REG_KEY0          = 16'h0008;
    localparam bit [15:0] REG_ACTION        = 16'h000E;
    localparam bit [15:0] REG_COMMAND       = 16'h000F;
    localparam bit [15:0] REG_CMD_STATUS    = 16'h0010;
    localparam bit [15:0] REG_RESULT_ACTION = 16'h0011;
    localparam bit [15:0] REG_RESULT_LOC    = 16'h0012;
    localparam bit [15:0] REG_RESULT_FLAGS  = 16'h0013;
    localparam bit [15:0] REG_RESULT_KEY0   = 16'h0018;
    localparam bit [15:0] REG_MBIST_RESULT0 = 16'h0020;
    localparam bit [15:0] REG_MBIST_RESULT1 = 16'h0021;
    localparam bit [15:0] REG_LOOKUP_ERRORS = 16'h0022;
    localparam bit [15:0] REG_COUNTERS      = 16'h0100;
    localparam bit [15:0] REG_PIPE_CONFIG   = 16'h1000;
    localparam bit [15:0] REG_ALL_CONFIG    = 16'h1400;

    localparam bit [31:0] ID_VALUE = 32'h5454_4531;

    localparam int OPCODE_INSERT = 1;
    localparam int OPCODE_DELETE = 2;
    localparam int OPCODE_SEARCH = 3;
    localparam int OPCODE_READ   = 4;

    localparam int OUTCOME_DONE      = 0;
    localparam int OUTCOME_NOT_FOUND = 1;
    localparam int OUTCOME_FULL      = 2;
    localparam int OUTCOME_REJECTED  = 3;

    localparam int TABLE_CLEAR_CYCLES = 256;
    localparam int REG_TIMEOUT        = 4000;

    // Idle cycles after a long stall are accepted only in this many cycles
    // after tx_tready rises (interface notes, section 3.2)
    localparam int TX_RESTART_CYCLES  = 6;

    localparam int READY_ALWAYS   = 0;
    localparam int READY_RANDOM   = 1;
    localparam int READY_PERIODIC = 2;
    localparam int READY_BURSTS   = 3;
    localparam int READY_HELD     = 4;

    // Endpoints written by configure_endpoints
    localparam bit [127:0] ENDPOINT0 = 128'h0000_0000_0000_0000_0000_0000_0A00_0002;
    localparam bit [127:0] ENDPOINT1 = 128'h2001_0DB8_1111_2222_3333_4444_5555_0001;
    localparam bit [127:0] ENDPOINT2 = 128'h0000_0000_0000_0000_0000_0000_C0A8_0101;
    localparam bit [127:0] ENDPOINT3 = 128'h0000_0000_0000_0000_0000_0000_0A00_0033;
    localparam bit [127:0] ENDPOINT4 = 128'hFD00_0404_4040_0404_0044_4400_0004_0001;
    localparam bit [127:0] ENDPOINT5 = 128'hFD00_0505_5050_0505_0055_5500_0005_0001;
    localparam bit [127:0] ENDPOINT6 = 128'hFD00_0606_6060_0606_0066_6600_0006_0001;
    localparam bit [127:0] ENDPOINT7 = 128'h0000_0000_0000_0000_0000_0000_0A00_0077;
    localparam bit [127:0] STRANGER4 = 128'h0000_0000_0000_0000_0000_0000_0A00_0099;
    localparam bit [127:0] STRANGER6 = 128'h2001_0DB8_0000_0000_0000_0000_0000_0099;

    // Fields that the model may leave open, for the summary of a run
    localparam bit [47:0] OPEN_FIELDS [6] = '{USER_RESULT, USER_TUNNEL, USER_OUTER_IP, USER_OUTER_L4,
                                              USER_INNER_IP, USER_INNER_L4};

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    class scoreboard;

        string        test_name = "formats";
        int           error_count = 0;
        int           error_limit = 40;
        int           open_fields = 0;
        int           open_differences [6];
        longint       cycle = 0;
        int           next_id = 0;
        longint       checked_packets = 0;
        real          period_ns = 0.678;

        pipe_config   config_of [4];
        table_model   table_state;

        packet_item   send_queue   [4][$];
        packet_item   expect_queue [4][$];
        int           in_flight    [bit [165:0]];

        // Event counts since the last core reset, as low and high bounds
        longint       events_low  [4][8];
        longint       events_high [4][8];
        longint       lookup_errors_low;
        longint       lookup_errors_high;

        // Receive side
        packet_item   rx_item        [4];
        int           rx_beat        [4];
        int           rx_gap_percent [4];
        bit           rx_hold_in_reset = 1'b0;
        bit           rx_flush         = 1'b0;
        longint       rx_frames      [4];
        longint       rx_first_beat_cycle [4];
        longint       rx_stalled_cycles [4];
        bit           auto_traffic   [4];
        packet_recipe traffic_pool   [$];
        string        traffic_names  [$];

        // Transmit side
        int           ready_mode     [4];
        int           ready_percent  [4];
        int           ready_period   [4];
        int           ready_low      [4];
        int           ready_phase    [4];
        int           tx_beat        [4];
        longint       tx_frames      [4];
        longint       tx_window_frames [4];
        bit           counting = 1'b0;
        int           drain_beats [4];
        int           drain_edges [4];

        // Reset edges, counted by the clocks' own processes
        longint       core_reset_edges = 0;
        longint       core_live_edges  = 0;
        longint       reg_reset_edges  = 0;
        longint       reg_live_edges   = 0;
        longint       reg_edges_since_core_reset   = 0;
        longint       reg_edges_since_core_release = 0;

        function new();
            table_state = new;
            for (int p = 0; p < 4; p++) begin
                config_of[p]           = new;
                rx_item[p]             = null;
                rx_beat[p]             = 0;
                rx_gap_percent[p]      = 0;
                rx_frames[p]           = 0;
                rx_first_beat_cycle[p] = -1;
                rx_stalled_cycles[p]   = 0;
                auto_traffic[p]        = 1'b0;
                ready_mode[p]          = READY_ALWAYS;
                ready_percent[p]       = 100;
                ready_period[p]        = 8;
                ready_low[p]           = 1;
                ready_phase[p]         = 0;
                tx_beat[p]             = 0;
                tx_frames[p]           = 0;
                tx_window_frames[p]    = 0;
            end
            clear_events();
            for (int f = 0; f < 6; f++)
                open_differences[f] = 0;
        endfunction

        // --------------------------------------------------------------------
        // Reporting
        // --------------------------------------------------------------------

        function void note_open_fields();
            if (open_fields != 0)
                note($sformatf("%0d packets with fields the specification leaves open; the design chose otherwise than the model in result %0d, tunnel type %0d, outer IP %0d, outer L4 %0d, inner IP %0d, inner L4 %0d",
                               open_fields, open_differences[0], open_differences[1], open_differences[2],
                               open_differences[3], open_differences[4], open_differences[5]));
        endfunction

        // A failed run also ends in $fatal, so that both simulators exit
        // with a nonzero status
        function void finish_bench();
            if (error_count == 0) begin
                $display("BENCH PASS");
                $finish;
            end else begin
                $display("%0d errors", error_count);
                $display("BENCH FAIL");
                $fatal(1, "%0d errors", error_count);
            end
        endfunction

        function void fail(string message);
            error_count++;
            $display("ERROR %.1f ns cycle %0d test %s: %s", $realtime, cycle, test_name, message);
            if (error_count >= error_limit) begin
                $display("too many errors, stopping");
                finish_bench();
            end
        endfunction

        function void note(string message);
            $display("NOTE %.1f ns test %s: %s", $realtime, test_name, message);
        endfunction

        // Hash vectors written independently of the model
        function void check_hash_vectors(string path);
            int         file = $fopen(path, "r");
            string      line;
            bit [165:0] key;
            bit [32:0]  hash;
            int         count = 0;
            if (file == 0) begin
                fail($sformatf("bench: cannot read %s", path));
                return;
            end
            while ($fgets(line, file)) begin
                if (line.len() < 2 || line[0] == "#")
                    continue;
                if ($sscanf(line, "%h %h", key, hash) == 2) begin
                    count++;
                    if (reference::table_hash(key) != hash)
                        fail($sformatf("bench: the model hashes key %h to %h, the vector says %h",
                                       key, reference::table_hash(key), hash));
                end
            end
            $fclose(file);
            if (count == 0)
                fail($sformatf("bench: no hash vectors in %s", path));
        endfunction

        // --------------------------------------------------------------------
        // Packets and their expected output
        // --------------------------------------------------------------------

        function void predict(packet_item item);
            frame_t     frame = item.frame;
            lane_view_t view;
            lookup_t    found = '0;
            outcome_t   outcome;
            bit [165:0] key;

            view = reference::parse(frame, config_of[item.port]);
            if (reference::key_of(view, config_of[item.port], key))
                found = table_state.lookup(key);
            outcome = reference::finish(view, config_of[item.port], found, item.frame_error);
            item.user      = outcome.user;
            item.open_mask = outcome.open_mask;
            item.result    = outcome.result;
            item.looked_up = outcome.looked_up;
            item.key       = outcome.key;
            item.expected  = reference::output_frame(frame, view, outcome.result);
            if (item.intended >= 0 && item.intended != outcome.result)
                fail($sformatf("bench: packet '%s' was meant to be %s, the model gives %s", item.name,
                               reference::result_name(item.intended), reference::result_name(outcome.result)));
        endfunction

        function packet_item make_item(int port, packet_recipe recipe, string name,
                                       int intended = -1, int error_percent = 5);
            packet_item item = new;
            item.id          = next_id++;
            item.name        = name;
            item.port        = port;
            item.frame       = recipe.build();
            item.cut_tail    = recipe.cut_tail;
            item.frame_error = $urandom_range(99) < error_percent;
            item.intended    = intended;
            predict(item);
            if (item.looked_up)
                hold_key(item.key);
            return item;
        endfunction

        function void hold_key(bit [165:0] key);
            if (in_flight.exists(key))
                in_flight[key]++;
            else
                in_flight[key] = 1;
        endfunction

        function void release_key(bit [165:0] key);
            if (in_flight.exists(key)) begin
                in_flight[key]--;
                if (in_flight[key] == 0)
                    in_flight.delete(key);
            end
        endfunction

        function void send(int port, packet_recipe recipe, string name, int intended = -1);
            send_queue[port].push_back(make_item(port, recipe, name, intended));
        endfunction

        // copies in a row reach every lane of a pipe, which are taken in turn
        int copies = 1;

        function void send_everywhere(packet_recipe recipe, string name, int intended = -1);
            for (int p = 0; p < 4; p++)
                for (int c = 0; c < copies; c++)
                    send(p, recipe, name, intended);
        endfunction

        function void count_events(packet_item item);
            int counter = reference::event_counter(item.result);
            bit surely_bad = reference::any_bad(item.user & ~item.open_mask);
            bit maybe_bad  = surely_bad || (item.open_mask & USER_CHECKS) != 0;
            events_low[item.port][0]++;
            events_high[item.port][0]++;
            events_low[item.port][counter]++;
            events_high[item.port][counter]++;
            if (surely_bad)
                events_low[item.port][5]++;
            if (maybe_bad)
                events_high[item.port][5]++;
            if (item.result == RESULT_LOOKUP_ERROR) begin
                lookup_errors_low++;
                lookup_errors_high++;
            end
        endfunction

        function void clear_events();
            for (int p = 0; p < 4; p++)
                for (int c = 0; c < 8; c++) begin
                    events_low[p][c]  = 0;
                    events_high[p][c] = 0;
                end
            lookup_errors_low  = 0;
            lookup_errors_high = 0;
        endfunction

        // Next packet for a port's driver, from its queue or the pool
        function packet_item next_packet(int p);
            if (auto_traffic[p] && send_queue[p].size() < 3 && traffic_pool.size() > 0) begin
                int pick = $urandom_range(traffic_pool.size() - 1);
                send_queue[p].push_back(make_item(p, traffic_pool[pick], traffic_names[pick]));
            end
            if (send_queue[p].size() == 0)
                return null;
            return send_queue[p].pop_front();
        endfunction

        function void taken(int p);
            packet_item item = rx_item[p];
            if (rx_beat[p] == 0) begin
                item.accepted_cycle = cycle;
                expect_queue[p].push_back(item);
                count_events(item);
                if (rx_first_beat_cycle[p] < 0)
                    rx_first_beat_cycle[p] = cycle;
            end
            rx_beat[p]++;
            if (64 * rx_beat[p] >= item.frame.size()) begin
                rx_item[p] = null;
                rx_frames[p]++;
            end
        endfunction

        function void beat_of(int p, output logic [511:0] data, output logic [63:0] keep,
                              output logic last, output logic [15:0] user);
            packet_item item = rx_item[p];
            int         base = 64 * rx_beat[p];
            int         count = item.frame.size() - base;
            last = count <= 64;
            for (int w = 0; w < 16; w++)
                data[32 * w +: 32] = $urandom;
            keep = '0;
            for (int i = 0; i < 64 && i < count; i++) begin
                data[8 * i +: 8] = item.frame[base + i];
                keep[i] = 1'b1;
            end
            // The bytes of a cut frame go on beyond tkeep, which the design
            // must ignore
            for (int i = count; i < 64 && i - count < item.cut_tail.size(); i++)
                data[8 * i +: 8] = item.cut_tail[i - count];
            user = {15'($urandom), last & item.frame_error};
        endfunction

        function bit next_ready(int p);
            case (ready_mode[p])
                READY_RANDOM:
                    return $urandom_range(99) < ready_percent[p];
                READY_PERIODIC, READY_BURSTS: begin
                    ready_phase[p] = (ready_phase[p] + 1) % ready_period[p];
                    return ready_phase[p] >= ready_low[p];
                end
                READY_HELD:
                    return 1'b0;
                default:
                    return 1'b1;
            endcase
        endfunction

        function void set_ready(int p, int mode, int percent = 100, int period = 8, int low = 1);
            ready_mode[p]    = mode;
            ready_percent[p] = percent;
            ready_period[p]  = period;
            ready_low[p]     = low;
            ready_phase[p]   = $urandom_range(period - 1);
        endfunction

        // --------------------------------------------------------------------
        // Output check
        // --------------------------------------------------------------------

        bit show_frames = 1'b0;
        bit show_open   = 1'b0;

        function void show_frame(packet_item item);
            string line = "";
            $display("  frame of %0d bytes on rx%0d:", item.frame.size(), item.port);
            foreach (item.frame[i]) begin
                line = {line, $sformatf("%02h", item.frame[i])};
                if (i % 32 == 31 || i == item.frame.size() - 1) begin
                    $display("    %3d: %s", i - i % 32, line);
                    line = "";
                end
            end
        endfunction

        function void check_beat(int p, logic [511:0] data, logic [63:0] keep, logic last_seen,
                                 logic [47:0] user);
            packet_item  item;
            int          base;
            int          count;
            bit          last;
            logic [63:0] expected_keep;
            bit [47:0]   compare;
            string       where;

            if (expect_queue[p].size() == 0) begin
                fail($sformatf("tx%0d gave a beat with no packet outstanding (user %h)", p, user));
                return;
            end
            item  = expect_queue[p][0];
            base  = 64 * tx_beat[p];
            count = item.expected.size() - base;
            last  = count <= 64;
            where = $sformatf("tx%0d packet %0d '%s' beat %0d", p, item.id, item.name, tx_beat[p]);

            if (!item.reported) begin
                expected_keep = '0;
                for (int i = 0; i < 64 && i < count; i++)
                    expected_keep[i] = 1'b1;
                if (last_seen !== last) begin
                    fail($sformatf("%s: tlast %0d, expected %0d (output %0d bytes, %s)", where, last_seen,
                                   last, item.expected.size(), reference::result_name(item.result)));
                    item.reported = 1'b1;
                end else if (keep !== expected_keep) begin
                    fail($sformatf("%s: tkeep %h, expected %h (%s)", where, keep, expected_keep,
                                   reference::result_name(item.result)));
                    item.reported = 1'b1;
                end else begin
                    for (int i = 0; i < 64 && i < count; i++) begin
                        if (data[8 * i +: 8] !== item.expected[base + i]) begin
                            fail($sformatf("%s: byte %0d is %h, expected %h (%s, spec 5.3)", where, base + i,
                                           data[8 * i +: 8], item.expected[base + i],
                                           reference::result_name(item.result)));
                            item.reported = 1'b1;
                            break;
                        end
                    end
                end
                compare = last ? ~item.open_mask : (USER_ACTION | USER_RESULT | USER_TUNNEL) & ~item.open_mask;
                if (!item.reported && ((user ^ item.user) & compare) != 0) begin
                    fail($sformatf("%s: tx_tuser %s, expected %s (spec 6.2)", where,
                                   reference::user_text(user), reference::user_text(item.user)));
                    item.reported = 1'b1;
                    if (show_frames)
                        show_frame(item);
                end
                if (!item.reported && !last && (user & USER_LAST_ONLY) != 0) begin
                    fail($sformatf("%s: check fields %h before the last beat (spec 6.2)", where, user[44:36]));
                    item.reported = 1'b1;
                end
                if (last && item.open_mask != 0) begin
                    open_fields++;
                    for (int f = 0; f < 6; f++)
                        if ((item.open_mask & OPEN_FIELDS[f]) != 0 && ((user ^ item.user) & OPEN_FIELDS[f]) != 0) begin
                            if (open_differences[f] == 0 || show_open)
                                note($sformatf("open field %0d of '%s': the design gives %s, the model %s", f,
                                               item.name, reference::user_text(user), reference::user_text(item.user)));
                            open_differences[f]++;
                        end
                end
            end

            if (last_seen === 1'b1 || last) begin
                void'(expect_queue[p].pop_front());
                tx_beat[p] = 0;
                tx_frames[p]++;
                if (counting)
                    tx_window_frames[p]++;
                checked_packets++;
                if (item.looked_up)
                    release_key(item.key);
            end else
                tx_beat[p]++;
        endfunction

        function void forget_traffic();
            for (int p = 0; p < 4; p++) begin
                send_queue[p].delete();
                expect_queue[p].delete();
                rx_item[p] = null;
                tx_beat[p] = 0;
            end
            in_flight.delete();
        endfunction

        function bit streams_sent();
            for (int p = 0; p < 4; p++)
                if (send_queue[p].size() != 0 || rx_item[p] != null)
                    return 1'b0;
            return 1'b1;
        endfunction

        function bit streams_idle();
            for (int p = 0; p < 4; p++)
                if (send_queue[p].size() != 0 || rx_item[p] != null || expect_queue[p].size() != 0)
                    return 1'b0;
            return 1'b1;
        endfunction

        // --------------------------------------------------------------------
        // Recipes
        // --------------------------------------------------------------------

        function packet_recipe tunnel_recipe(int tunnel, bit outer_ipv6, int vlans = 0,
                                             int inner = INNER_ETHERNET, bit inner_ipv6 = 1'b0);
            packet_recipe recipe = new;
            recipe.tunnel          = tunnel;
            recipe.outer_ipv6      = outer_ipv6;
            recipe.vlans           = vlans;
            recipe.inner           = inner;
            recipe.inner_ipv6      = inner == INNER_IPV6 || (inner == INNER_ETHERNET && inner_ipv6);
            recipe.inner_ethertype = recipe.inner_ipv6 ? 16'h86DD : 16'h0800;
            recipe.outer_dst       = outer_ipv6 ? ENDPOINT1 : ENDPOINT0;
            recipe.outer_src       = outer_ipv6 ? 128'h2001_0DB8_00AA_0000_0000_0000_0000_0100
                                                : 128'h0A01_0001;
            recipe.vni             = 24'h01_1000 + tunnel;
            recipe.gre_key_present = tunnel == TUNNEL_GRE;
            recipe.gre_key         = 32'hCAFE_0000 + tunnel;
            recipe.inner_l4        = $urandom_range(1) ? L4_UDP : L4_TCP;
            recipe.payload_length  = $urandom_range(4, 90);
            return recipe;
        endfunction

        function bit [165:0] key_for(packet_recipe recipe, int port = 0);
            frame_t     frame = recipe.build();
            lane_view_t view = reference::parse(frame, config_of[port]);
            bit [165:0] key;
            if (!reference::key_of(view, config_of[port], key))
                fail($sformatf("bench: a recipe meant for a lookup has no key (lane code %0d, tunnel %0d, destination %h)",
                               view.code, view.tunnel_type, view.outer_dst));
            return key;
        endfunction

        function bit [165:0] crafted_key(packet_recipe base, bit [32:0] target, int variant,
                                         bit [165:0] fixed_mask = '0, bit [165:0] fixed_value = '0);
            bit [165:0] key;
            bit [165:0] start = (key_for(base) & ~fixed_mask) | (fixed_value & fixed_mask);
            // The half bit always equals the parity of the row bits, because
            // the CRC-32C polynomial has a factor x + 1. Row 0 of way 0 gives
            // way to reach the half asked for.
            if (^target[31:0] != target[32])
                target[0] = ~target[0];
            if (!reference::key_with_hash(start, base.free_key_bits() & ~fixed_mask, target, '1, variant, key))
                fail("bench: no key with the wanted hash");
            return key;
        endfunction

        function packet_recipe keyed(packet_recipe base, bit [165:0] key);
            packet_recipe recipe = base.copy();
            recipe.use_key(key);
            return recipe;
        endfunction

        function void add_traffic(packet_recipe recipe, string name);
            traffic_pool.push_back(recipe);
            traffic_names.push_back(name);
        endfunction

        function void remove_traffic(bit [165:0] key);
            for (int j = traffic_pool.size() - 1; j >= 0; j--)
                if (key_for(traffic_pool[j]) == key) begin
                    traffic_pool.delete(j);
                    traffic_names.delete(j);
                end
        endfunction

        function packet_recipe sized_hit(bit [165:0] key, int frame_bytes);
            packet_recipe recipe = tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.inner_ethertype = 16'h88B5;
            recipe.payload_length = frame_bytes - 64;
            recipe.use_key(key);
            return recipe;
        endfunction

        function void fill_mixed_pool();
            int types [4] = '{TUNNEL_VXLAN, TUNNEL_GENEVE, TUNNEL_GRE, TUNNEL_IPIP};
            packet_recipe recipe;
            traffic_pool.delete();
            traffic_names.delete();
            for (int v = 0; v < 2; v++)
                for (int t = 0; t < 4; t++)
                    for (int size = 0; size < 3; size++) begin
                        recipe = tunnel_recipe(types[t], v[0], size, types[t] == TUNNEL_VXLAN ? INNER_ETHERNET
                                               : (size == 1 ? INNER_IPV6 : INNER_IPV4), size == 2);
                        recipe.payload_length = size == 0 ? 1 : (size == 1 ? 64 : 250);
                        add_traffic(recipe, $sformatf("mixed type %0d IPv%0d size %0d", types[t], v ? 6 : 4, size));
                    end
            recipe = tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.vni = 24'h00_0999;
            add_traffic(recipe, "mixed miss");
            recipe = tunnel_recipe(TUNNEL_NONE, 1'b1);
            add_traffic(recipe, "mixed bypass");
        endfunction

        function packet_recipe random_recipe(output string name);
            int           types [4] = '{TUNNEL_VXLAN, TUNNEL_GENEVE, TUNNEL_GRE, TUNNEL_IPIP};
            int           tunnel = types[$urandom_range(3)];
            bit           outer_ipv6 = $urandom_range(1);
            int           inner;
            int           dice = $urandom_range(99);
            packet_recipe recipe;

            case (tunnel)
                TUNNEL_VXLAN: inner = INNER_ETHERNET;
                TUNNEL_IPIP:  inner = $urandom_range(1, 2);
                default:      inner = $urandom_range(3);
            endcase
            recipe = tunnel_recipe(tunnel, outer_ipv6, $urandom_range(2), inner, $urandom_range(1));
            recipe.tag_is_8100 = 3'($urandom);
            if ($urandom_range(3) == 0) begin
                recipe.inner_vlans = $urandom_range(1, 2);
                recipe.inner_tag_is_8100 = 3'($urandom);
            end
            recipe.payload_length = $urandom_range(3) == 0 ? $urandom_range(0, 400) : $urandom_range(0, 40);
            recipe.inner_l4 = $urandom_range(9) == 0 ? L4_ICMP : ($urandom_range(1) ? L4_UDP : L4_TCP);
            recipe.outer_l4_mode = $urandom_range(9) == 0 ? CSUM_BAD : ($urandom_range(9) == 0 ? CSUM_ZERO : CSUM_GOOD);
            recipe.inner_l4_mode = $urandom_range(9) == 0 ? CSUM_BAD : ($urandom_range(9) == 0 ? CSUM_ZERO : CSUM_GOOD);
            recipe.outer_ip_bad = $urandom_range(19) == 0;
            recipe.inner_ip_bad = $urandom_range(19) == 0;
            recipe.inner_ihl = $urandom_range(9) == 0 ? $urandom_range(5, 9) : 5;
            if (tunnel == TUNNEL_GENEVE)
                recipe.geneve_words = $urandom_range(7) == 0 ? $urandom_range(0, 22) : $urandom_range(0, 4);
            if (tunnel == TUNNEL_GRE) begin
                recipe.gre_checksum = $urandom_range(1);
                recipe.gre_sequence = $urandom_range(1);
            end
            if (dice < 5)
                recipe.vni = 24'($urandom);
            else if (dice < 9)
                recipe.outer_dst = outer_ipv6 ? STRANGER6 : STRANGER4;
            else if (dice < 12)
                recipe.outer_padding = $urandom_range(1, 30);
            else if (dice < 15 && inner == INNER_ETHERNET)
                recipe.inner_padding = $urandom_range(1, 30);
            else if (dice < 17)
                recipe.outer_more = 1'b1;
            else if (dice < 18)
                recipe.inner_more = 1'b1;
            else if (dice < 19)
                recipe.vxlan_flags = 8'h00;
            else if (dice < 20)
                recipe.gre_version = 1;
            else if (dice < 22)
                recipe.tunnel = TUNNEL_NONE;
            else if (dice < 23) begin
                recipe.payload_length = 160;
                recipe.truncate_to = $urandom_range(100, 140);
            end else if (dice < 25) begin
                recipe.inner_l4_length = $urandom_range(recipe.inner_l4 == L4_TCP ? 19 : 7);
                recipe.short_sum_right = $urandom_range(1);
            end else if (dice < 26) begin
                recipe.tunnel = TUNNEL_NONE;
                recipe.plain_l4 = $urandom_range(1) ? L4_UDP : L4_TCP;
                recipe.outer_l4_length = $urandom_range(recipe.plain_l4 == L4_TCP ? 19 : 7);
                recipe.short_sum_right = $urandom_range(1);
            end
            name = $sformatf("random type %0d IPv%0d case %0d", recipe.tunnel, outer_ipv6 ? 6 : 4, dice);
            if (recipe.inner_l4_length >= 0)
                name = $sformatf("%s, inner protocol %0d with %0d L4 bytes", name, recipe.inner_l4, recipe.inner_l4_length);
            if (recipe.outer_l4_length >= 0)
                name = $sformatf("%s, protocol %0d with %0d L4 bytes", name, recipe.plain_l4, recipe.outer_l4_length);
            return recipe;
        endfunction

    endclass

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    class bench;

        virtual tte_control_if control;
        scoreboard             board;

        function new(virtual tte_control_if control, scoreboard board);
            this.control = control;
            this.board   = board;
            forget_shadows();
        endfunction

        // ---------------------------------------------------------------------
        // Streams
        // ---------------------------------------------------------------------

        // Forget all traffic, as a core reset does
        task flush_streams();
            board.rx_flush = 1'b1;
            repeat (2) @(posedge control.core_clk);
            board.forget_traffic();
            board.rx_flush = 1'b0;
        endtask

        task drain(int limit = 20000);
            int waited = 0;
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b0;
            while (!board.streams_idle() && waited < limit) begin
                @(posedge control.core_clk);
                waited++;
            end
            if (!board.streams_idle()) begin
                for (int p = 0; p < 4; p++)
                    if (board.expect_queue[p].size() != 0)
                        board.fail($sformatf("tx%0d: %0d packets never came out, the first '%s' (%s), %0d still to send",
                                             p, board.expect_queue[p].size(), board.expect_queue[p][0].name,
                                             reference::result_name(board.expect_queue[p][0].result),
                                             board.send_queue[p].size()));
                    else if (board.send_queue[p].size() != 0 || board.rx_item[p] != null)
                        board.fail($sformatf("rx%0d: %0d packets not taken in %0d cycles", p,
                                             board.send_queue[p].size() + (board.rx_item[p] != null), limit));
                flush_streams();
            end
        endtask

        // Wait until no packet of this key is queued or in the design
        task quiesce_key(bit [165:0] key);
            int waited = 0;
            while (board.in_flight.exists(key) && waited < 20000) begin
                @(posedge control.core_clk);
                waited++;
            end
            if (board.in_flight.exists(key))
                board.fail("packets of a key being changed never came out");
        endtask

        task resume_traffic();
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
        endtask

        task core_cycles(int count);
            repeat (count) @(posedge control.core_clk);
        endtask

        // ---------------------------------------------------------------------
        // Register port
        // ---------------------------------------------------------------------

        bit          reg_port_taken = 1'b0;
        bit          reg_outstanding = 1'b0;
        longint      reg_accesses = 0;
        logic [31:0] reg_rdata_taken;

        // Four-phase access. completed is 0 when a register reset cut it short,
        // and the requester then drops reg_req as the port requires.
        task reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit completed, input int hold = 0);
            int waited = 0;
            completed = 1'b0;
            read_data = '0;
            while (reg_port_taken)
                @(posedge control.reg_clk);
            reg_port_taken = 1'b1;
            @(posedge control.reg_clk);
            while (!control.reg_rst_n)
                @(posedge control.reg_clk);
            control.reg_req   <= 1'b1;
            control.reg_write <= write;
            control.reg_addr  <= address;
            control.reg_wdata <= data;
            reg_outstanding = 1'b1;
            do begin
                @(posedge control.reg_clk);
                waited++;
                if (!control.reg_rst_n) begin
                    control.reg_req <= 1'b0;
                    reg_outstanding = 1'b0;
                    reg_port_taken = 1'b0;
                    return;
                end
            end while (control.reg_ack !== 1'b1 && waited < REG_TIMEOUT);
            if (control.reg_ack !== 1'b1) begin
                board.fail($sformatf("register %s of %h: no reg_ack in %0d reg_clk cycles",
                                     write ? "write" : "read", address, REG_TIMEOUT));
                control.reg_req <= 1'b0;
                reg_outstanding = 1'b0;
                reg_port_taken = 1'b0;
                return;
            end
            read_data = control.reg_rdata;
            reg_rdata_taken = control.reg_rdata;
            repeat (hold) @(posedge control.reg_clk);
            control.reg_req <= 1'b0;
            waited = 0;
            do begin
                @(posedge control.reg_clk);
                waited++;
            end while (control.reg_ack !== 1'b0 && waited < REG_TIMEOUT && control.reg_rst_n);
            if (control.reg_ack !== 1'b0 && control.reg_rst_n)
                board.fail($sformatf("register access to %h: reg_ack stayed high after reg_req fell", address));
            reg_outstanding = 1'b0;
            reg_port_taken = 1'b0;
            reg_accesses++;
            completed = 1'b1;
        endtask

        task write_register(input bit [15:0] address, input bit [31:0] data);
            bit [31:0] ignored;
            bit        completed;
            reg_access(1'b1, address, data, ignored, completed);
        endtask

        task read_register(input bit [15:0] address, output bit [31:0] data);
            bit completed;
            reg_access(1'b0, address, 32'd0, data, completed);
        endtask

        // Read with unknown bits kept
        task read_register_states(input bit [15:0] address, output logic [31:0] data);
            bit [31:0] ignored;
            read_register(address, ignored);
            data = reg_rdata_taken;
        endtask

        task reg_expect(input bit [15:0] address, input bit [31:0] expected,
                        input bit [31:0] mask, input string what);
            bit [31:0] data;
            read_register(address, data);
            if (((data ^ expected) & mask) != 0)
                board.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address,
                                     data, expected, mask));
        endtask

        // ---------------------------------------------------------------------
        // Configuration and table commands
        // ---------------------------------------------------------------------

        bit [31:0] key_shadow [6];
        bit        key_shadow_valid [6];
        bit [31:0] action_shadow;
        bit        action_shadow_valid = 1'b0;

        function void forget_shadows();
            for (int i = 0; i < 6; i++)
                key_shadow_valid[i] = 1'b0;
            action_shadow_valid = 1'b0;
        endfunction

        // pipe -1 writes every pipe
        task config_write(int pipe, bit [7:0] address, bit [31:0] data);
            if (pipe < 0) begin
                write_register(REG_ALL_CONFIG | address, data);
                for (int p = 0; p < 4; p++)
                    board.config_of[p].write(address, data);
            end else begin
                write_register(REG_PIPE_CONFIG | (pipe << 8) | address, data);
                board.config_of[pipe].write(address, data);
            end
        endtask

        task configure_endpoint(int pipe, int endpoint, bit ipv6, bit [127:0] address, bit valid = 1'b1);
            config_write(pipe, 8 * endpoint, address[31:0]);
            if (ipv6) begin
                config_write(pipe, 8 * endpoint + 1, address[63:32]);
                config_write(pipe, 8 * endpoint + 2, address[95:64]);
                config_write(pipe, 8 * endpoint + 3, address[127:96]);
            end
            config_write(pipe, 8 * endpoint + 4, {30'd0, ipv6, valid});
        endtask

        task configure_endpoints();
            configure_endpoint(-1, 0, 1'b0, ENDPOINT0);
            configure_endpoint(-1, 1, 1'b1, ENDPOINT1);
            configure_endpoint(-1, 2, 1'b0, ENDPOINT2);
            configure_endpoint(-1, 6, 1'b1, ENDPOINT6);
        endtask

        task load_key(bit [165:0] key);
            bit [31:0] words [6];
            for (int i = 0; i < 5; i++)
                words[i] = key[32 * i +: 32];
            words[5] = {26'd0, key[165:160]};
            for (int i = 0; i < 6; i++) begin
                if (!key_shadow_valid[i] || key_shadow[i] != words[i]) begin
                    write_register(REG_KEY0 + i, words[i]);
                    key_shadow[i] = words[i];
                    key_shadow_valid[i] = 1'b1;
                end
            end
        endtask

        // A command ends within 4,096 cycles, or that long after the table
        // clear, which ends at most 300 cycles after a core reset
        task wait_command(output bit [31:0] status);
            longint start = board.cycle;
            longint asked;
            do begin
                asked = board.cycle;
                read_register(REG_CMD_STATUS, status);
            end while (status[0] && asked - start <= 4096 + 300);
            if (status[0])
                board.fail($sformatf("table command still busy %0d cycles after it was written (interface 4.3)",
                                     asked - start));
        endtask

        bit [31:0] last_status;

        task command(int opcode, bit [165:0] key, bit [31:0] action, bit [13:0] argument,
                     output bit [31:0] status);
            if (opcode != OPCODE_READ)
                load_key(key);
            if (opcode == OPCODE_INSERT && (!action_shadow_valid || action_shadow != action)) begin
                write_register(REG_ACTION, action);
                action_shadow = action;
                action_shadow_valid = 1'b1;
            end
            write_register(REG_COMMAND, {15'd0, argument, opcode[2:0]});
            wait_command(status);
            last_status = status;
        endtask

        int insert_moves_total = 0;
        int insert_moves_most  = 0;
        bit stash_key [bit [165:0]];

        // Insert; returns the outcome. allow_full accepts a full table.
        task insert_key(input bit [165:0] key, input bit [31:0] action, input bit allow_full,
                        output int outcome);
            bit [31:0] status;
            bit        present = board.table_state.action_of.exists(key);
            command(OPCODE_INSERT, key, action, 14'd0, status);
            outcome = status[3:1];
            if (status[7:4] > 8)
                board.fail($sformatf("insert reported %0d moves, more than eight (spec 5)", status[7:4]));
            insert_moves_total += status[7:4];
            if (status[7:4] > insert_moves_most)
                insert_moves_most = status[7:4];
            if (present) begin
                if (outcome != OUTCOME_DONE || !status[9])
                    board.fail($sformatf("insert of a present key: CMD_STATUS %h, expected done with [9] set (spec 9.2)", status));
                board.table_state.action_of[key] = action;
            end else if (outcome == OUTCOME_DONE) begin
                if (status[9])
                    board.fail($sformatf("insert of a new key reported an update: CMD_STATUS %h", status));
                board.table_state.action_of[key] = action;
                if (status[8]) begin
                    stash_key[key] = 1'b1;
                    board.table_state.stash_count++;
                end
            end else if (outcome == OUTCOME_FULL && allow_full) begin
                if (board.table_state.stash_count != 4)
                    board.fail($sformatf("insert failed as table full with %0d stash entries in use (spec 5)",
                                         board.table_state.stash_count));
            end else
                board.fail($sformatf("insert: CMD_STATUS %h, outcome %0d", status, outcome));
        endtask

        task insert(bit [165:0] key, bit [31:0] action);
            int outcome;
            insert_key(key, action, 1'b0, outcome);
        endtask

        task delete_key(bit [165:0] key);
            bit [31:0] status;
            bit        present = board.table_state.action_of.exists(key);
            command(OPCODE_DELETE, key, 32'd0, 14'd0, status);
            if (status[3:1] != (present ? OUTCOME_DONE : OUTCOME_NOT_FOUND))
                board.fail($sformatf("delete of a %s key: CMD_STATUS %h", present ? "present" : "missing", status));
            if (present) begin
                board.table_state.action_of.delete(key);
                if (stash_key.exists(key)) begin
                    stash_key.delete(key);
                    board.table_state.stash_count--;
                end
            end
        endtask

        // Search through the register port and check the location against the hash
        task search_key(input bit [165:0] key, output bit [14:0] location);
            bit [31:0] status;
            bit [31:0] data;
            bit [32:0] hash = reference::table_hash(key);
            bit        present = board.table_state.action_of.exists(key);
            command(OPCODE_SEARCH, key, 32'd0, 14'd0, status);
            read_register(REG_RESULT_LOC, data);
            location = data[14:0];
            if (present) begin
                if (status[3:1] != OUTCOME_DONE || !data[0])
                    board.fail($sformatf("search of a present key: CMD_STATUS %h RESULT_LOC %h", status, data));
                else if (!data[12] && (data[3] != hash[32] || data[11:4] != reference::hash_row(hash, data[2:1])))
                    board.fail($sformatf("search: RESULT_LOC %h names way %0d half %0d row %h, the hash gives half %0d row %h (spec 7.3)",
                                         data, data[2:1], data[3], data[11:4], hash[32], reference::hash_row(hash, data[2:1])));
                else if (data[12] != stash_key.exists(key))
                    board.fail($sformatf("search: RESULT_LOC %h, in stash %0d, the insert said %0d",
                                         data, data[12], stash_key.exists(key)));
                reg_expect(REG_RESULT_ACTION, board.table_state.action_of[key], '1, "search RESULT_ACTION");
            end else if (status[3:1] != OUTCOME_NOT_FOUND || data[0])
                board.fail($sformatf("search of a missing key: CMD_STATUS %h RESULT_LOC %h", status, data));
        endtask

        // Read one entry: way and row, or a stash index
        task read_entry(input bit stash, input int way, input bit half, input int row,
                        output bit valid, output bit parity_error, output bit [165:0] key,
                        output bit [31:0] action);
            bit [31:0] status;
            bit [31:0] data;
            bit [13:0] argument;
            if (stash)
                argument = {3'b001, 9'd0, way[1:0]};
            else
                argument = {3'b000, half, way[1:0], row[7:0]};
            command(OPCODE_READ, '0, 32'd0, argument, status);
            read_register(REG_RESULT_FLAGS, data);
            valid = data[0];
            parity_error = data[1];
            key = '0;
            action = '0;
            if (!valid && !parity_error)
                return;
            for (int i = 0; i < 6; i++) begin
                read_register(REG_RESULT_KEY0 + i, data);
                if (i < 5)
                    key[32 * i +: 32] = data;
                else
                    key[165:160] = data[5:0];
            end
            read_register(REG_RESULT_ACTION, action);
        endtask

        // ---------------------------------------------------------------------
        // Resets
        // ---------------------------------------------------------------------

        // Shortest reset the specification allows, in reg_clk cycles, for
        // either reset
        int reset_cycles = 8;

        longint core_release_cycle = 0;

        // Model side of a core reset
        task core_reset_model();
            for (int p = 0; p < 4; p++)
                board.config_of[p].clear();
            board.table_state.clear();
            stash_key.delete();
            board.clear_events();
            forget_shadows();
        endtask

        // Assert core_rst_n between edges, hold it for the minimum length, and
        // release it between edges
        task pulse_core_reset();
            #($urandom_range(1, 600) / 1000.0 * board.period_ns);
            control.core_rst_n = 1'b0;
            board.rx_flush = 1'b1;
            core_reset_model();
            repeat (reset_cycles) @(posedge control.reg_clk);
            flush_streams();
            board.rx_flush = 1'b0;
            #($urandom_range(1, 600) / 1000.0 * board.period_ns);
            control.core_rst_n = 1'b1;
            core_release_cycle = board.cycle;
        endtask

        task pulse_reg_reset();
            #($urandom_range(1, 4000) / 1000.0);
            control.reg_rst_n = 1'b0;
            repeat (reset_cycles) @(posedge control.reg_clk);
            #($urandom_range(1, 4000) / 1000.0);
            control.reg_rst_n = 1'b1;
        endtask

        task wait_ready(int limit = 2000);
            int waited = 0;
            bit all_ready;
            do begin
                @(posedge control.core_clk);
                waited++;
                all_ready = 1'b1;
                for (int p = 0; p < 4; p++)
                    if (control.rx_ready[p] !== 1'b1)
                        all_ready = 1'b0;
            end while (!all_ready && waited < limit);
            if (!all_ready)
                board.fail($sformatf("rx_tready not high on every port %0d cycles after reset (spec 8)", limit));
        endtask

        task bring_up();
            #(0.05);
            control.core_rst_n = 1'b0;
            control.reg_rst_n  = 1'b0;
            core_reset_model();
            repeat (reset_cycles + 1) @(posedge control.reg_clk);
            #(0.211);
            control.core_rst_n = 1'b1;
            core_release_cycle = board.cycle;
            #(1.37);
            control.reg_rst_n = 1'b1;
            wait_ready();
        endtask

        // ---------------------------------------------------------------------
        // Keys
        // ---------------------------------------------------------------------



        // Keys of the tunnel types over both outer versions, inserted with
        // actions that name them
        task insert_basic_keys();
            int types [4] = '{TUNNEL_VXLAN, TUNNEL_GENEVE, TUNNEL_GRE, TUNNEL_IPIP};
            packet_recipe recipe;
            for (int v = 0; v < 2; v++)
                for (int t = 0; t < 4; t++) begin
                    recipe = board.tunnel_recipe(types[t], v[0], 0, types[t] == TUNNEL_IPIP ? INNER_IPV4 : INNER_ETHERNET);
                    insert(board.key_for(recipe), {4'hA, v[3:0], 8'(types[t]), 16'($urandom)});
                end
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0);
            recipe.gre_key_present = 1'b0;
            insert(board.key_for(recipe), {16'hA010, 16'($urandom)});
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_dst = ENDPOINT2;
            insert(board.key_for(recipe), {16'hA020, 16'($urandom)});
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1);
            recipe.outer_dst = ENDPOINT6;
            insert(board.key_for(recipe), {16'hA060, 16'($urandom)});
        endtask

        // ---------------------------------------------------------------------
        // Counters
        // ---------------------------------------------------------------------

        task check_counters();
            bit [31:0] data;
            for (int p = 0; p < 4; p++)
                for (int c = 0; c < 8; c++) begin
                    read_register(REG_COUNTERS + 8 * p + c, data);
                    if (c == 7) begin
                        if (data != 0)
                            board.fail($sformatf("unlisted counter address %h reads %h (spec 9.2)", REG_COUNTERS + 8 * p + c, data));
                    end else if (data < board.events_low[p][c][31:0] || data > board.events_high[p][c][31:0])
                        board.fail($sformatf("pipe %0d counter %0d reads %0d, expected %0d to %0d (spec 9.3)",
                                             p, c, data, board.events_low[p][c], board.events_high[p][c]));
                end
            read_register(REG_LOOKUP_ERRORS, data);
            if (data < board.lookup_errors_low[31:0] || data > board.lookup_errors_high[31:0])
                board.fail($sformatf("LOOKUP_ERRORS reads %0d, expected %0d (spec 9.2)", data, board.lookup_errors_low));
        endtask

        // ---------------------------------------------------------------------
        // Test: packet formats
        // ---------------------------------------------------------------------

        task send_tunnel_set(bit outer_ipv6, int vlans);
            packet_recipe recipe;
            string        tag = $sformatf("%s %0d tags", outer_ipv6 ? "IPv6" : "IPv4", vlans);

            recipe = board.tunnel_recipe(TUNNEL_VXLAN, outer_ipv6, vlans, INNER_ETHERNET, 1'b0);
            board.send_everywhere(recipe, {"VXLAN inner IPv4 ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, outer_ipv6, vlans, INNER_ETHERNET, 1'b1);
            board.send_everywhere(recipe, {"VXLAN inner IPv6 ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, outer_ipv6, vlans, INNER_ETHERNET);
            recipe.inner_ethertype = 16'h0806;
            board.send_everywhere(recipe, {"VXLAN inner ARP ", tag}, RESULT_DECAP);

            recipe = board.tunnel_recipe(TUNNEL_GENEVE, outer_ipv6, vlans, INNER_ETHERNET, 1'b0);
            board.send_everywhere(recipe, {"Geneve inner Ethernet ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, outer_ipv6, vlans, INNER_IPV4);
            recipe.geneve_words = 3;
            board.send_everywhere(recipe, {"Geneve options carrying IPv4 ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, outer_ipv6, vlans, INNER_IPV6);
            recipe.geneve_words = 1;
            board.send_everywhere(recipe, {"Geneve option carrying IPv6 ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, outer_ipv6, vlans, INNER_OTHER);
            recipe.geneve_words = 2;
            board.send_everywhere(recipe, {"Geneve carrying 0x88B5 ", tag}, RESULT_HIT_KEPT);

            recipe = board.tunnel_recipe(TUNNEL_GRE, outer_ipv6, vlans, INNER_ETHERNET, 1'b1);
            board.send_everywhere(recipe, {"NVGRE ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GRE, outer_ipv6, vlans, INNER_IPV4);
            recipe.gre_checksum = 1'b1;
            recipe.gre_sequence = 1'b1;
            board.send_everywhere(recipe, {"GRE C K S carrying IPv4 ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GRE, outer_ipv6, vlans, INNER_IPV6);
            recipe.gre_sequence = 1'b1;
            board.send_everywhere(recipe, {"GRE K S carrying IPv6 ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GRE, outer_ipv6, vlans, INNER_OTHER);
            board.send_everywhere(recipe, {"GRE carrying 0x88B5 ", tag}, RESULT_HIT_KEPT);

            recipe = board.tunnel_recipe(TUNNEL_IPIP, outer_ipv6, vlans, INNER_IPV4);
            board.send_everywhere(recipe, {"IPv4 in IP ", tag}, RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_IPIP, outer_ipv6, vlans, INNER_IPV6);
            board.send_everywhere(recipe, {"IPv6 in IP ", tag}, RESULT_DECAP);

            recipe = board.tunnel_recipe(TUNNEL_VXLAN, outer_ipv6, vlans);
            recipe.vni = 24'h00_0777;
            board.send_everywhere(recipe, {"VXLAN unknown VNI ", tag}, RESULT_MISS);
            recipe = board.tunnel_recipe(TUNNEL_GRE, outer_ipv6, vlans);
            recipe.outer_dst = outer_ipv6 ? STRANGER6 : STRANGER4;
            board.send_everywhere(recipe, {"GRE to another host ", tag}, RESULT_NOT_LOCAL);
        endtask

        task send_special_formats();
            packet_recipe recipe;

            // Not tunneled
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_ethertype = 16'h0806;
            board.send_everywhere(recipe, "ARP", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_NONE, 1'b0, 1);
            recipe.plain_l4 = L4_TCP;
            board.send_everywhere(recipe, "IPv4 TCP", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_NONE, 1'b1);
            recipe.plain_l4 = L4_UDP;
            board.send_everywhere(recipe, "IPv6 UDP to port 53", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_NONE, 1'b0, 2);
            recipe.plain_l4 = L4_ICMP;
            board.send_everywhere(recipe, "IPv4 ICMP", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 3);
            board.send_everywhere(recipe, "VXLAN behind three tags", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
            recipe.outer_protocol = 0;
            board.send_everywhere(recipe, "IPv6 hop-by-hop header", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0);
            recipe.udp_port = 16'd4790;
            board.send_everywhere(recipe, "UDP to port 4790", RESULT_BYPASS);

            // Frames that end inside the Ethernet header and its tags
            for (int length = 1; length < 22; length++) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 2);
                recipe.truncate_to = length;
                board.send_everywhere(recipe, $sformatf("frame of %0d bytes", length), RESULT_BYPASS);
            end

            // Malformed
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_version = 5;
            board.send_everywhere(recipe, "IPv4 EtherType with version 5", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
            recipe.outer_version = 4;
            board.send_everywhere(recipe, "IPv6 EtherType with version 4", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0);
            recipe.outer_ihl = 4;
            board.send_everywhere(recipe, "IPv4 IHL 4", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 1);
            recipe.vxlan_flags = 8'h00;
            board.send_everywhere(recipe, "VXLAN without I flag", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
            recipe.vxlan_flags = 8'hF7;
            board.send_everywhere(recipe, "VXLAN other flags without I", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0);
            recipe.geneve_version = 1;
            board.send_everywhere(recipe, "Geneve version 1", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b1);
            recipe.gre_version = 1;
            board.send_everywhere(recipe, "GRE version 1", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 2);
            recipe.gre_routing = 1'b1;
            board.send_everywhere(recipe, "GRE R flag", RESULT_MALFORMED);

            // Frames that end at or inside the tunnel header
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.truncate_to = 50;
            board.send_everywhere(recipe, "VXLAN ending with its header", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.truncate_to = 46;
            board.send_everywhere(recipe, "VXLAN cut inside its header", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2);
            recipe.truncate_to = 78;
            board.send_everywhere(recipe, "VXLAN over IPv6 ending with its header", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0);
            recipe.geneve_words = 4;
            recipe.truncate_to = 60;
            board.send_everywhere(recipe, "Geneve cut inside its options", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0);
            recipe.gre_checksum = 1'b1;
            recipe.truncate_to = 46;
            board.send_everywhere(recipe, "GRE ending with its key", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b0, 0, INNER_IPV4);
            recipe.truncate_to = 34;
            board.send_everywhere(recipe, "IP in IP ending with the outer header", RESULT_MALFORMED);

            // Tunnel header beyond the window
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 2, INNER_ETHERNET);
            recipe.geneve_words = 16;
            board.send_everywhere(recipe, "Geneve header ending at 142", RESULT_LONG_HEADER);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_IPV4);
            recipe.geneve_words = 20;
            board.send_everywhere(recipe, "Geneve header ending at 130", RESULT_LONG_HEADER);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_IPV4);
            recipe.geneve_words = 19;
            board.send_everywhere(recipe, "Geneve header ending at 126", RESULT_DECAP);

            // Fragments
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_more = 1'b1;
            board.send_everywhere(recipe, "outer IPv4 more fragments", RESULT_FRAGMENT);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 1);
            recipe.outer_offset = 185;
            board.send_everywhere(recipe, "outer IPv4 fragment offset", RESULT_FRAGMENT);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
            recipe.outer_v6_fragment = 1'b1;
            board.send_everywhere(recipe, "outer IPv6 fragment header", RESULT_FRAGMENT);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
            recipe.inner_more = 1'b1;
            board.send_everywhere(recipe, "inner IPv4 fragment", RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b1, 0, INNER_IPV6);
            recipe.inner_v6_fragment = 1'b1;
            board.send_everywhere(recipe, "inner IPv6 fragment", RESULT_DECAP);

            // Other endpoints
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_dst = ENDPOINT2;
            board.send_everywhere(recipe, "VXLAN to endpoint 2", RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1);
            recipe.outer_dst = ENDPOINT6;
            board.send_everywhere(recipe, "Geneve to endpoint 6", RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_dst = {96'd0, ENDPOINT1[31:0]};
            board.send_everywhere(recipe, "IPv4 to the low word of an IPv6 endpoint", RESULT_NOT_LOCAL);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
            recipe.outer_dst = {ENDPOINT1[127:32], ENDPOINT0[31:0]};
            board.send_everywhere(recipe, "IPv6 ending in an IPv4 endpoint", RESULT_NOT_LOCAL);
        endtask

        // Both TPIDs in every tag position, outer and inner, and inner tags
        // moved across the window by Geneve options
        task send_tag_formats();
            packet_recipe recipe;
            for (int tags = 1; tags <= 2; tags++)
                for (int order = 0; order < (1 << tags); order++) begin
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, order[0], tags, INNER_ETHERNET, order[1]);
                    recipe.tag_is_8100 = order;
                    recipe.inner_vlans = tags;
                    recipe.inner_tag_is_8100 = ~order;
                    board.send_everywhere(recipe, $sformatf("VXLAN with %0d tags in order %0d, inside and out", tags, order),
                                          RESULT_DECAP);
                end
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 3);
            recipe.tag_is_8100 = 3'b111;
            board.send_everywhere(recipe, "VXLAN behind three 0x8100 tags", RESULT_BYPASS);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 1, INNER_ETHERNET, 1'b0);
            recipe.inner_vlans = 3;
            board.send_everywhere(recipe, "Geneve carrying a frame with three tags", RESULT_DECAP);

            for (int words = 0; words <= 19; words++) begin
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_ETHERNET, words[1]);
                recipe.geneve_words = words;
                recipe.inner_vlans = 1 + words[0];
                recipe.inner_tag_is_8100 = 3'(words / 4);
                recipe.inner_l4 = words[2] ? L4_TCP : L4_UDP;
                recipe.inner_l4_mode = words % 3 == 0 ? CSUM_BAD : CSUM_GOOD;
                board.send_everywhere(recipe, $sformatf("Geneve with %0d option words carrying %0d inner tags",
                                                        words, recipe.inner_vlans), RESULT_DECAP);
            end
            for (int words = 0; words <= 14; words += 2) begin
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 0, INNER_ETHERNET, words[1]);
                recipe.geneve_words = words;
                recipe.inner_vlans = 1 + words[2];
                board.send_everywhere(recipe, $sformatf("Geneve over IPv6 with %0d option words and inner tags", words),
                                      RESULT_DECAP);
            end
            for (int flags = 0; flags < 4; flags++) begin
                recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 0, INNER_ETHERNET, flags[0]);
                recipe.gre_checksum = flags[0];
                recipe.gre_sequence = flags[1];
                recipe.inner_vlans = 1 + flags[1];
                board.send_everywhere(recipe, $sformatf("NVGRE flags %0d with inner tags", flags), RESULT_DECAP);
            end

            // Frames that end inside the inner tags or at the EtherType after
            // them
            for (int cut = 12; cut < 24; cut++) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.inner_vlans = cut < 18 ? 1 : 2;
                recipe.truncate_to = 50 + cut;
                board.send_everywhere(recipe, $sformatf("VXLAN cut %0d bytes into a tagged inner frame", cut),
                                      RESULT_DECAP);
            end
        endtask

        // Inner headers moved across byte 128 by Geneve options
        task send_window_sweep();
            packet_recipe recipe;
            for (int words = 0; words <= 13; words++) begin
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 2, INNER_ETHERNET, 1'b0);
                recipe.geneve_words = words;
                recipe.inner_l4 = L4_UDP;
                recipe.inner_l4_mode = words[0] ? CSUM_BAD : CSUM_GOOD;
                recipe.inner_ip_bad = words[1];
                board.send_everywhere(recipe, $sformatf("Geneve %0d option words, inner IPv4", words));
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 0, INNER_IPV6);
                recipe.geneve_words = words;
                recipe.inner_l4 = L4_TCP;
                recipe.inner_l4_mode = words[0] ? CSUM_GOOD : CSUM_BAD;
                board.send_everywhere(recipe, $sformatf("Geneve %0d option words carrying IPv6", words));
            end
            for (int words = 8; words <= 19; words++) begin
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_IPV4);
                recipe.geneve_words = words;
                recipe.inner_ihl = 5 + (words % 3);
                recipe.inner_l4 = L4_UDP;
                recipe.inner_l4_mode = words[1] ? CSUM_BAD : CSUM_GOOD;
                recipe.inner_ip_bad = words[0];
                board.send_everywhere(recipe, $sformatf("Geneve %0d option words carrying IPv4", words));
            end
            // Inner destination at 116 to 131 and inner L4 at 132
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2, INNER_ETHERNET, 1'b1);
            board.send_everywhere(recipe, "VXLAN over IPv6 with two tags carrying IPv6", RESULT_DECAP);
        endtask

        task send_length_sweep();
            packet_recipe recipe;
            for (int length = 0; length <= 200; length += 7) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, length % 3);
                recipe.inner_ethertype = 16'h88B5;
                recipe.payload_length = length;
                board.send_everywhere(recipe, $sformatf("VXLAN inner frame of %0d bytes", 14 + length), RESULT_DECAP);
            end
            for (int length = 0; length <= 140; length += 10) begin
                recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b0, 1, INNER_IPV4);
                recipe.inner_l4 = L4_UDP;
                recipe.payload_length = length;
                board.send_everywhere(recipe, $sformatf("IP in IP with %0d bytes of UDP payload", length), RESULT_DECAP);
            end
        endtask

        // Frames cut inside the outer headers and inner packets, and inner
        // headers that run past byte 128
        task send_cut_formats();
            packet_recipe recipe;
            int           l2;
            int           l4;
            int           long_cuts [7] = '{90, 127, 128, 129, 135, 142, 143};
            int           inner_cuts [6] = '{120, 128, 131, 133, 140, 175};
            int           header_cuts [6] = '{100, 128, 129, 136, 143, 150};

            // Inside the outer IP header
            for (int tags = 0; tags <= 2; tags += 2) begin
                l2 = 14 + 4 * tags;
                for (int cut = 0; cut < 20; cut += 3) begin
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, tags);
                    recipe.truncate_to = l2 + cut;
                    board.send_everywhere(recipe, $sformatf("IPv4 header cut after %0d bytes, %0d tags", cut, tags),
                                          RESULT_MALFORMED);
                end
                for (int cut = 0; cut < 40; cut += 7) begin
                    recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, tags);
                    recipe.truncate_to = l2 + cut;
                    board.send_everywhere(recipe, $sformatf("IPv6 header cut after %0d bytes, %0d tags", cut, tags),
                                          RESULT_MALFORMED);
                end
            end
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 1);
            recipe.truncate_to = 18 + 19;
            board.send_everywhere(recipe, "IPv4 header one byte short", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b1, 0, INNER_IPV4);
            recipe.truncate_to = 14 + 39;
            board.send_everywhere(recipe, "IPv6 header one byte short", RESULT_MALFORMED);
            for (int cut = 20; cut < 36; cut += 5) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 1);
                recipe.outer_ihl = 9;
                recipe.truncate_to = 18 + cut;
                board.send_everywhere(recipe, $sformatf("IPv4 options cut after %0d bytes", cut), RESULT_MALFORMED);
            end
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_version = 5;
            recipe.truncate_to = 14 + 10;
            board.send_everywhere(recipe, "IPv4 EtherType with version 5, cut after 10 bytes", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 1);
            recipe.outer_ihl = 4;
            recipe.truncate_to = 18 + 16;
            board.send_everywhere(recipe, "IPv4 IHL 4, cut after 16 bytes", RESULT_MALFORMED);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 2);
            recipe.outer_version = 4;
            recipe.truncate_to = 22 + 20;
            board.send_everywhere(recipe, "IPv6 EtherType with version 4, cut after 20 bytes", RESULT_MALFORMED);

            // Before and inside the UDP header and the VXLAN header
            for (int v = 0; v < 2; v++) begin
                l4 = v ? 18 + 40 : 14 + 20;
                for (int cut = 0; cut <= 16; cut++) begin
                    if (cut > 4 && cut < 15 && cut % 3 != 0)
                        continue;
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, v[0], v);
                    recipe.truncate_to = l4 + cut;
                    board.send_everywhere(recipe, $sformatf("VXLAN over IPv%0d cut %0d bytes after the IP header",
                                                            v ? 6 : 4, cut),
                                          cut < 4 ? RESULT_BYPASS : RESULT_MALFORMED);
                end
            end
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b1, 2);
            recipe.truncate_to = 22 + 40 + 2;
            board.send_everywhere(recipe, "GRE cut inside its flags", RESULT_MALFORMED);

            // A tunnel header that would end at byte 142
            foreach (long_cuts[i]) begin
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 2, INNER_ETHERNET);
                recipe.geneve_words = 16;
                recipe.payload_length = 60;
                recipe.truncate_to = long_cuts[i];
                board.send_everywhere(recipe, $sformatf("Geneve header ending at 142, frame cut at %0d", long_cuts[i]),
                                      long_cuts[i] <= 128 ? RESULT_MALFORMED : RESULT_LONG_HEADER);
            end

            // Inner L4 header beyond byte 128, frame cut before the inner
            // packet ends
            foreach (inner_cuts[i]) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2, INNER_ETHERNET, 1'b1);
                recipe.inner_l4 = i[0] ? L4_TCP : L4_UDP;
                recipe.payload_length = 100;
                recipe.truncate_to = inner_cuts[i];
                board.send_everywhere(recipe, $sformatf("inner IPv6 with L4 at 132, cut at %0d", inner_cuts[i]),
                                      RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2, INNER_ETHERNET, 1'b0);
                recipe.inner_ihl = 9;
                recipe.inner_l4 = i[0] ? L4_UDP : L4_TCP;
                recipe.payload_length = 100;
                recipe.truncate_to = inner_cuts[i] + 8;
                board.send_everywhere(recipe, $sformatf("inner IPv4 with L4 at 128, cut at %0d", inner_cuts[i] + 8),
                                      RESULT_DECAP);
            end
            // Inner IPv4 header from byte 92 to 144, frame cut before, inside
            // and after it
            foreach (header_cuts[i]) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2, INNER_ETHERNET, 1'b0);
                recipe.inner_ihl = 13;
                recipe.inner_l4 = i[0] ? L4_TCP : L4_UDP;
                recipe.payload_length = 60;
                recipe.truncate_to = header_cuts[i];
                board.send_everywhere(recipe, $sformatf("inner IPv4 header from 92 to 144, cut at %0d", header_cuts[i]),
                                      RESULT_DECAP);
            end
            // Inner EtherType at byte 134, frame cut before and after it
            for (int cut = 126; cut <= 138; cut += 4) begin
                recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.geneve_words = 18;
                recipe.payload_length = 60;
                recipe.truncate_to = cut;
                board.send_everywhere(recipe, $sformatf("Geneve with the inner EtherType at 134, cut at %0d", cut),
                                      RESULT_DECAP);
            end
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1, 2, INNER_IPV6);
            recipe.geneve_words = 6;
            recipe.inner_l4 = L4_UDP;
            recipe.inner_l4_mode = CSUM_ZERO;
            recipe.payload_length = 60;
            recipe.truncate_to = 150;
            board.send_everywhere(recipe, "inner UDP beyond byte 128 without a checksum, cut", RESULT_DECAP);

            // Inner IPv4 header ending beyond byte 128 with another protocol
            for (int ihl = 9; ihl <= 15; ihl += 2) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2, INNER_ETHERNET, 1'b0);
                recipe.inner_ihl = ihl;
                recipe.inner_l4 = ihl == 13 ? 50 : L4_ICMP;
                recipe.payload_length = 40;
                board.send_everywhere(recipe, $sformatf("inner IPv4 IHL %0d at byte 92, protocol %0d", ihl, recipe.inner_l4),
                                      RESULT_DECAP);
            end
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_IPV4);
            recipe.geneve_words = 19;
            recipe.inner_l4 = L4_ICMP;
            board.send_everywhere(recipe, "Geneve carrying IPv4 from byte 126, ICMP", RESULT_DECAP);
            recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b1, 2, INNER_IPV4);
            recipe.gre_checksum = 1'b1;
            recipe.gre_sequence = 1'b1;
            recipe.inner_ihl = 15;
            recipe.inner_l4 = L4_ICMP;
            board.send_everywhere(recipe, "GRE carrying IPv4 with 40 bytes of options, ICMP", RESULT_DECAP);

            // Inside the inner IPv4 header
            for (int cut = 1; cut < 32; cut += 6) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.inner_ihl = 8;
                recipe.truncate_to = 64 + cut;
                board.send_everywhere(recipe, $sformatf("inner IPv4 header cut after %0d bytes", cut), RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b0, 2, INNER_IPV4);
                recipe.truncate_to = 42 + cut;
                recipe.inner_l4 = L4_TCP;
                board.send_everywhere(recipe, $sformatf("IPv4 in IP cut %0d bytes into the inner header", cut),
                                      RESULT_DECAP);
            end

            // Cut packets that carry no L4 checksum
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
            recipe.outer_l4_mode = CSUM_ZERO;
            recipe.inner_l4 = L4_ICMP;
            recipe.payload_length = 80;
            recipe.truncate_to = 100;
            board.send_everywhere(recipe, "cut VXLAN without a UDP checksum, inner ICMP", RESULT_DECAP);
        endtask

        // IP packets too short for their L4 header, with the inner L4 header
        // within, across and beyond byte 128. The covered bytes sum right, so
        // only the length can fail them. The full TCP and UDP headers are
        // the controls.
        task send_short_formats();
            packet_recipe recipe;
            int           protocols     [6]  = '{L4_UDP, L4_UDP, L4_UDP, L4_TCP, L4_TCP, L4_TCP};
            int           covered_even  [6]  = '{7, 8, 0, 8, 20, 5};
            int           covered_odd   [6]  = '{7, 8, 3, 19, 20, 5};
            int           covered_outer [6]  = '{7, 8, 4, 12, 20, 5};
            int           tunnels       [11] = '{TUNNEL_VXLAN, TUNNEL_IPIP, TUNNEL_VXLAN, TUNNEL_GENEVE, TUNNEL_VXLAN,
                                                 TUNNEL_VXLAN, TUNNEL_VXLAN, TUNNEL_GRE, TUNNEL_VXLAN, TUNNEL_GENEVE,
                                                 TUNNEL_VXLAN};
            bit           outer_ipv6    [11] = '{0, 1, 0, 0, 1, 1, 0, 0, 1, 0, 1};
            int           vlans         [11] = '{0, 0, 0, 0, 2, 0, 0, 0, 0, 0, 1};
            bit           inner_ipv6    [11] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
            int           inner_ihl     [11] = '{5, 5, 15, 5, 9, 11, 5, 5, 5, 5, 5};
            int           geneve_words  [11] = '{0, 0, 0, 14, 0, 0, 0, 0, 0, 8, 0};
            int           l4_offset     [11] = '{84, 74, 124, 126, 128, 128, 104, 82, 124, 122, 128};

            foreach (tunnels[t])
                foreach (protocols[c]) begin
                    int inner = tunnels[t] == TUNNEL_VXLAN ? INNER_ETHERNET : (inner_ipv6[t] ? INNER_IPV6 : INNER_IPV4);
                    recipe = board.tunnel_recipe(tunnels[t], outer_ipv6[t], vlans[t], inner, inner_ipv6[t]);
                    recipe.geneve_words    = geneve_words[t];
                    recipe.inner_ihl       = inner_ihl[t];
                    recipe.inner_l4        = protocols[c];
                    recipe.inner_l4_length = t[0] ? covered_odd[c] : covered_even[c];
                    recipe.short_sum_right = 1'b1;
                    recipe.payload_length  = 24 + 8 * c;
                    board.send_everywhere(recipe, $sformatf("inner IPv%0d with %0d of its %s bytes, L4 at %0d",
                                                            inner_ipv6[t] ? 6 : 4, recipe.inner_l4_length,
                                                            protocols[c] == L4_TCP ? "TCP" : "UDP", l4_offset[t]),
                                          RESULT_DECAP);
                end

            // The same on packets that are not tunneled
            foreach (protocols[c]) begin
                recipe = board.tunnel_recipe(TUNNEL_NONE, c[0], c % 3);
                recipe.plain_l4        = protocols[c];
                recipe.outer_l4_length = covered_outer[c];
                recipe.short_sum_right = 1'b1;
                recipe.payload_length  = 30;
                board.send_everywhere(recipe, $sformatf("IPv%0d with %0d of its %s bytes", c[0] ? 6 : 4,
                                                        recipe.outer_l4_length,
                                                        protocols[c] == L4_TCP ? "TCP" : "UDP"),
                                      RESULT_BYPASS);
            end
        endtask

        // A frame of one block is followed in its lane by a long frame,
        // which fills the record that the short frame's late stages read.
        // Two long frames ahead of them keep the other lanes busy. Each
        // group starts on idle lanes, short frames ahead of it move the
        // lane, and every group changes the record, so six groups take the
        // pair over every lane and both of its records.
        task send_record_overlap();
            packet_recipe filler;
            packet_recipe short_frame;
            packet_recipe deep;

            filler = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            filler.inner_l4       = L4_UDP;
            filler.payload_length = 30;
            short_frame = board.tunnel_recipe(TUNNEL_NONE, 1'b0);
            short_frame.truncate_to = 16;

            for (int words = 1; words <= 8; words++)
                for (int group = 0; group < 6; group++) begin
                    deep = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 0, INNER_IPV4);
                    deep.geneve_words   = words;
                    deep.payload_length = 40;
                    for (int p = 0; p < 4; p++) begin
                        for (int lead = 0; lead < 2 * (group % 3); lead++)
                            board.send(p, short_frame, "record overlap, frame of 16 bytes ahead");
                        board.send(p, filler, "record overlap, long frame ahead");
                        board.send(p, filler, "record overlap, long frame ahead");
                        board.send(p, short_frame, "record overlap, frame of 16 bytes");
                        board.send(p, deep, $sformatf("record overlap, Geneve with %0d option words", words));
                    end
                    while (!board.streams_sent())
                        @(posedge control.core_clk);
                    core_cycles(12);
                end
        endtask

        // Six copies in a row give every lane two packets, which take its
        // two records in turn
        task test_formats();
            board.copies = 6;
            bring_up();
            configure_endpoints();
            insert_basic_keys();
            for (int v = 0; v < 2; v++)
                for (int vlans = 0; vlans <= 2; vlans++)
                    send_tunnel_set(v[0], vlans);
            send_special_formats();
            send_cut_formats();
            send_short_formats();
            send_tag_formats();
            send_window_sweep();
            send_length_sweep();
            drain();
            check_counters();

            send_record_overlap();
            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: checksums
        // ---------------------------------------------------------------------

        task test_checksums();
            packet_recipe recipe;
            bit [15:0]    deltas [20] = '{16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'h0010, 16'h0020, 16'h0040,
                                          16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0800, 16'h1000, 16'h2000,
                                          16'h4000, 16'h8000, 16'h0003, 16'h0005, 16'hFFFB, 16'hFFFE};
            bit [15:0]    trailer_words [2][2][32];
            board.copies = 6;
            bring_up();
            configure_endpoints();
            insert_basic_keys();

            // Each place alone, good and bad
            for (int v = 0; v < 2; v++) begin
                string tag = v ? " over IPv6" : " over IPv4";
                for (int mode = CSUM_GOOD; mode <= CSUM_ZERO; mode++) begin
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, v[0], v, INNER_ETHERNET, 1'b0);
                    recipe.outer_l4_mode = mode;
                    recipe.inner_l4 = L4_UDP;
                    board.send_everywhere(recipe, $sformatf("outer UDP checksum mode %0d%s", mode, tag), RESULT_DECAP);
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, v[0], 0, INNER_ETHERNET, v[0]);
                    recipe.inner_l4 = L4_UDP;
                    recipe.inner_l4_mode = mode;
                    board.send_everywhere(recipe, $sformatf("inner UDP checksum mode %0d%s", mode, tag), RESULT_DECAP);
                    recipe = board.tunnel_recipe(TUNNEL_IPIP, v[0], 1, v ? INNER_IPV6 : INNER_IPV4);
                    recipe.inner_l4 = L4_UDP;
                    recipe.inner_l4_mode = mode;
                    recipe.payload_length = 2 * $urandom_range(1, 30) + 1;
                    board.send_everywhere(recipe, $sformatf("IP in IP odd UDP payload mode %0d%s", mode, tag), RESULT_DECAP);
                end
                for (int mode = CSUM_GOOD; mode <= CSUM_BAD; mode++) begin
                    recipe = board.tunnel_recipe(TUNNEL_GENEVE, v[0], 2, INNER_ETHERNET, 1'b1);
                    recipe.inner_l4 = L4_TCP;
                    recipe.inner_l4_mode = mode;
                    recipe.payload_length = $urandom_range(1, 60);
                    board.send_everywhere(recipe, $sformatf("inner TCP checksum mode %0d%s", mode, tag), RESULT_DECAP);
                    recipe = board.tunnel_recipe(TUNNEL_GRE, v[0], 0, INNER_IPV4);
                    recipe.gre_checksum = 1'b1;
                    recipe.outer_l4_mode = mode;
                    board.send_everywhere(recipe, $sformatf("GRE checksum mode %0d%s", mode, tag), RESULT_DECAP);
                    recipe = board.tunnel_recipe(TUNNEL_GENEVE, v[0], 0, INNER_IPV4);
                    recipe.inner_ip_bad = mode;
                    board.send_everywhere(recipe, $sformatf("inner IPv4 header mode %0d%s", mode, tag), RESULT_DECAP);
                    recipe = board.tunnel_recipe(TUNNEL_NONE, v[0], 1);
                    recipe.plain_l4 = L4_TCP;
                    recipe.outer_l4_mode = mode;
                    recipe.payload_length = $urandom_range(0, 120);
                    board.send_everywhere(recipe, $sformatf("plain TCP mode %0d%s", mode, tag), RESULT_BYPASS);
                end
                recipe = board.tunnel_recipe(TUNNEL_NONE, v[0]);
                recipe.plain_l4 = L4_UDP;
                recipe.outer_l4_mode = v ? CSUM_ZERO : CSUM_BAD;
                board.send_everywhere(recipe, {"plain UDP", tag}, RESULT_BYPASS);
            end
            for (int mode = CSUM_GOOD; mode <= CSUM_BAD; mode++) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.outer_ip_bad = mode;
                board.send_everywhere(recipe, $sformatf("outer IPv4 header mode %0d", mode), RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_NONE, 1'b0);
                recipe.plain_l4 = L4_ICMP;
                recipe.outer_ip_bad = mode;
                board.send_everywhere(recipe, $sformatf("plain ICMP header mode %0d", mode), RESULT_BYPASS);
            end

            // All four wrong at once, and every combination on IPv4 in IP
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 1, INNER_ETHERNET, 1'b0);
            recipe.outer_ip_bad = 1'b1;
            recipe.outer_l4_mode = CSUM_BAD;
            recipe.inner_ip_bad = 1'b1;
            recipe.inner_l4 = L4_UDP;
            recipe.inner_l4_mode = CSUM_BAD;
            board.send_everywhere(recipe, "four bad checksums", RESULT_DECAP);
            for (int combination = 0; combination < 8; combination++) begin
                recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 0, INNER_IPV4);
                recipe.gre_checksum = 1'b1;
                recipe.outer_ip_bad = combination[0];
                recipe.outer_l4_mode = combination[1] ? CSUM_BAD : CSUM_GOOD;
                recipe.inner_ip_bad = combination[2];
                recipe.inner_l4 = L4_TCP;
                recipe.inner_l4_mode = combination[0] ^ combination[2] ? CSUM_BAD : CSUM_GOOD;
                board.send_everywhere(recipe, $sformatf("GRE checksum combination %0d", combination), RESULT_DECAP);
            end

            // IPv4 options
            for (int ihl = 6; ihl <= 15; ihl += 3) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.outer_ihl = ihl;
                recipe.outer_ip_bad = ihl[0];
                board.send_everywhere(recipe, $sformatf("outer IHL %0d", ihl), RESULT_DECAP);
            end
            for (int ihl = 6; ihl <= 9; ihl++) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.inner_ihl = ihl;
                recipe.inner_ip_bad = ihl[0];
                recipe.inner_l4_mode = ihl[1] ? CSUM_BAD : CSUM_GOOD;
                board.send_everywhere(recipe, $sformatf("inner IHL %0d", ihl), RESULT_DECAP);
            end

            // Ethernet padding after short IP packets, which the L4 sums exclude
            for (int padding = 1; padding <= 40; padding += 13) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.inner_l4 = L4_UDP;
                recipe.payload_length = 2;
                recipe.outer_padding = padding;
                board.send_everywhere(recipe, $sformatf("outer padding %0d", padding), RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 1, INNER_ETHERNET, 1'b0);
                recipe.inner_l4 = L4_TCP;
                recipe.payload_length = 1;
                recipe.inner_padding = padding;
                board.send_everywhere(recipe, $sformatf("inner padding %0d", padding), RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b0, 0, INNER_IPV4);
                recipe.inner_l4 = L4_UDP;
                recipe.payload_length = 3;
                recipe.outer_padding = padding;
                recipe.inner_l4_mode = padding[1] ? CSUM_BAD : CSUM_GOOD;
                board.send_everywhere(recipe, $sformatf("IP in IP padding %0d", padding), RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 2, INNER_ETHERNET, 1'b1);
                recipe.inner_l4 = L4_UDP;
                recipe.payload_length = 5;
                recipe.inner_padding = padding;
                recipe.outer_padding = 41 - padding;
                board.send_everywhere(recipe, $sformatf("inner and outer padding %0d", padding), RESULT_DECAP);
            end

            // Trailers of random bytes over several beats, whose sums are
            // carried from beat to beat before they are taken off
            for (int trailer = 0; trailer < 8; trailer++) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, trailer[0], trailer % 3, INNER_ETHERNET, trailer[1]);
                recipe.inner_l4 = trailer[2] ? L4_TCP : L4_UDP;
                recipe.payload_length = $urandom_range(1, 40);
                recipe.outer_l4_mode = trailer[1] ? CSUM_BAD : CSUM_GOOD;
                recipe.inner_l4_mode = trailer[0] ? CSUM_BAD : CSUM_GOOD;
                recipe.inner_padding = $urandom_range(70, 200);
                recipe.outer_padding = $urandom_range(70, 200);
                board.send_everywhere(recipe, $sformatf("trailers of %0d and %0d bytes", recipe.inner_padding,
                                                        recipe.outer_padding), RESULT_DECAP);
            end

            // Trailer beats whose words make a carry cross long runs of the
            // sum adders, which random bytes seldom do. Both IP packets end at
            // byte 128, so that each trailer beat is summed whole, and two
            // bytes follow, so that the second beat's sum is carried too.
            // The words are printed by tb/carry_trailers.py.
            foreach (trailer_words[frame, beat, word])
                trailer_words[frame][beat][word] = 16'h0000;
            trailer_words[0][0][24] = 16'hFF00;
            trailer_words[0][1][1]  = 16'h0100;
            trailer_words[0][1][18] = 16'h7FFF;
            trailer_words[1][0][0]  = 16'hC000;
            trailer_words[1][0][10] = 16'h4000;
            trailer_words[1][0][28] = 16'hFFFF;
            trailer_words[1][0][30] = 16'hFFFF;
            trailer_words[1][1][7]  = 16'hFF00;
            trailer_words[1][1][11] = 16'h21E2;
            trailer_words[1][1][14] = 16'h0100;
            trailer_words[1][1][27] = 16'hC000;
            foreach (trailer_words[frame]) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.inner_l4 = L4_UDP;
                recipe.payload_length = 36;
                if (recipe.build().size() != 128)
                    board.fail($sformatf("carry trailer %0d: the IP packets end at byte %0d, not 128", frame,
                                         recipe.build().size()));
                for (int beat = 0; beat < 2; beat++)
                    for (int word = 0; word < 32; word++)
                        put16(recipe.trailer, trailer_words[frame][beat][word]);
                put16(recipe.trailer, 16'h0000);
                board.send_everywhere(recipe, $sformatf("carry trailer %0d", frame), RESULT_DECAP);
            end

            // Frames that end before the IP packet does
            for (int cut = 0; cut < 3; cut++) begin
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 0, INNER_ETHERNET, 1'b0);
                recipe.payload_length = 100;
                recipe.truncate_to = 51 + 40 * cut;
                board.send_everywhere(recipe, $sformatf("frame cut at %0d", recipe.truncate_to), RESULT_DECAP);
                recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b1, 0, INNER_IPV6);
                recipe.payload_length = 100;
                recipe.truncate_to = 96 + 50 * cut;
                board.send_everywhere(recipe, $sformatf("IP in IP cut at %0d", recipe.truncate_to), RESULT_DECAP);
            end

            // Inner IPv4 header from byte 92, its options move its end and the
            // L4 header across byte 128
            for (int ihl = 7; ihl <= 10; ihl++) begin
                for (int mode = CSUM_GOOD; mode <= CSUM_ZERO; mode++) begin
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1, 2, INNER_ETHERNET, 1'b0);
                    recipe.inner_ihl = ihl;
                    recipe.inner_ip_bad = mode == CSUM_BAD;
                    recipe.inner_l4 = L4_UDP;
                    recipe.inner_l4_mode = mode;
                    board.send_everywhere(recipe, $sformatf("inner IHL %0d at byte 92, UDP mode %0d", ihl, mode), RESULT_DECAP);
                end
            end

            // Checksums that miss by a small amount, so that each place sums
            // to exactly the delta. The deltas rotate over the four places.
            foreach (deltas[d]) begin
                bit [15:0] outer_ip = deltas[d];
                bit [15:0] outer_l4 = deltas[(d + 1) % 20];
                bit [15:0] inner_ip = deltas[(d + 2) % 20];
                bit [15:0] inner_l4 = deltas[(d + 3) % 20];

                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, d % 3, INNER_ETHERNET, 1'b0);
                recipe.outer_ip_bad = 1'b1;
                recipe.outer_ip_delta = outer_ip;
                recipe.outer_l4_mode = CSUM_BAD;
                recipe.outer_l4_delta = outer_l4;
                recipe.inner_ip_bad = 1'b1;
                recipe.inner_ip_delta = inner_ip;
                recipe.inner_l4 = d[0] ? L4_TCP : L4_UDP;
                recipe.inner_l4_mode = CSUM_BAD;
                recipe.inner_l4_delta = inner_l4;
                board.send_everywhere(recipe, $sformatf("VXLAN checksums off by %h, %h, %h, %h",
                                                        outer_ip, outer_l4, inner_ip, inner_l4), RESULT_DECAP);

                recipe = board.tunnel_recipe(TUNNEL_GRE, 1'b0, 0, INNER_IPV4);
                recipe.gre_checksum = 1'b1;
                recipe.outer_l4_mode = CSUM_BAD;
                recipe.outer_l4_delta = inner_l4;
                recipe.inner_ip_bad = 1'b1;
                recipe.inner_ip_delta = outer_ip;
                recipe.inner_l4 = d[0] ? L4_UDP : L4_TCP;
                recipe.inner_l4_mode = CSUM_BAD;
                recipe.inner_l4_delta = outer_l4;
                recipe.payload_length = $urandom_range(1, 100);
                board.send_everywhere(recipe, $sformatf("GRE checksums off by %h, %h, %h",
                                                        inner_l4, outer_ip, outer_l4), RESULT_DECAP);

                recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b1, 1, INNER_IPV6);
                recipe.inner_l4 = L4_UDP;
                recipe.inner_l4_mode = CSUM_BAD;
                recipe.inner_l4_delta = inner_ip;
                recipe.payload_length = $urandom_range(1, 200);
                board.send_everywhere(recipe, $sformatf("IPv6 in IP with a UDP checksum off by %h", inner_ip),
                                      RESULT_DECAP);
            end

            // Misses still carry their checks
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.vni = 24'h00_0778;
            recipe.inner_ip_bad = 1'b1;
            recipe.outer_l4_mode = CSUM_BAD;
            board.send_everywhere(recipe, "miss with bad checksums", RESULT_MISS);

            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: table commands under traffic
        // ---------------------------------------------------------------------

        task check_status_register(string what);
            bit [31:0] data;
            read_register(REG_STATUS, data);
            if (!data[0] || data[1] || data[6:4] != board.table_state.stash_count)
                board.fail($sformatf("%s: STATUS %h, expected ready, idle and %0d stash entries (spec 9.2)",
                                     what, data, board.table_state.stash_count));
        endtask




        // Key difference from a bank mask (bits 30:0 of each stored word)
        function bit [165:0] key_bits_of_mask(bit [255:0] mask);
            bit [165:0] difference = '0;
            for (int k = 0; k < 166; k++)
                difference[k] = mask[32 * (k / 31) + k % 31];
            return difference;
        endfunction

        function void note_moves(string what);
            board.note($sformatf("%s: %0d moves in all, at most %0d in one insert, %0d stash entries in use",
                                 what, insert_moves_total, insert_moves_most, board.table_state.stash_count));
        endfunction

        // Read every row of these keys and the stash: each key of the table
        // is held exactly once, with its action (Zakynthos-TTE protocol
        // models, section 4, case M5)
        task scan_rows(input bit [165:0] keys [$], output bit [165:0] holder [int]);
            bit        slot_read [int];
            int        copies [bit [165:0]];
            bit [32:0] hash;
            int        slot;
            bit        valid;
            bit        parity_error;
            bit [165:0] key;
            bit [31:0] action;
            holder.delete();
            foreach (keys[i]) begin
                hash = reference::table_hash(keys[i]);
                for (int w = 0; w < 4; w++) begin
                    slot = 512 * w + 256 * hash[32] + reference::hash_row(hash, w);
                    if (slot_read.exists(slot))
                        continue;
                    slot_read[slot] = 1'b1;
                    read_entry(1'b0, w, hash[32], reference::hash_row(hash, w), valid, parity_error, key, action);
                    if (valid) begin
                        holder[slot] = key;
                        copies[key] = copies.exists(key) ? copies[key] + 1 : 1;
                        if (parity_error || !board.table_state.action_of.exists(key)
                            || board.table_state.action_of[key] != action)
                            board.fail($sformatf("way %0d row %h holds an entry the commands did not leave (parity error %0d, action %h)",
                                                 w, reference::hash_row(hash, w), parity_error, action));
                    end
                end
            end
            for (int index = 0; index < 4; index++) begin
                read_entry(1'b1, index, 1'b0, 0, valid, parity_error, key, action);
                if (valid) begin
                    copies[key] = copies.exists(key) ? copies[key] + 1 : 1;
                    if (!stash_key.exists(key) || board.table_state.action_of[key] != action)
                        board.fail($sformatf("stash entry %0d holds a key the commands did not put there", index));
                end
            end
            foreach (keys[i])
                if ((copies.exists(keys[i]) ? copies[keys[i]] : 0) != board.table_state.action_of.exists(keys[i]))
                    board.fail($sformatf("crowded key found in %0d places after the inserts (spec 7.5)",
                                         copies.exists(keys[i]) ? copies[keys[i]] : 0));
        endtask

        task test_table();
            packet_recipe base;
            packet_recipe recipe;
            packet_recipe stash_recipes [$];
            bit [165:0]   key;
            bit [165:0]   stash_keys [$];
            bit [165:0]   failed_key;
            bit [32:0]    target;
            bit [14:0]    location;
            bit [31:0]    data;
            bit [31:0]    status;
            bit           valid;
            bit           parity_error;
            bit [165:0]   read_key;
            bit [31:0]    read_action;
            int           outcome;
            int           full_seen = 0;
            int           patterns [10] = '{0, 15, 3, 12, 5, 10, 6, 9, 0, 15};
            bit [30:0]    match;
            bit [255:0]   mask;
            bit [165:0]   crowded [$];
            bit [165:0]   holder [int];

            bring_up();

            // A read entry written during the table clear shows the reset
            // flags until it has run, although the last command before the
            // reset wrote a valid entry
            insert(166'h0C1D, 32'h0000_0C1D);
            pulse_core_reset();
            write_register(REG_COMMAND, {15'd0, 3'b000, 1'b0, 2'd0, 8'h01, 3'(OPCODE_READ)});
            reg_expect(REG_RESULT_FLAGS, 32'd0, '1, "RESULT_FLAGS while a read entry waits for the table clear (interface 4.3)");
            wait_command(status);
            reg_expect(REG_RESULT_FLAGS, 32'd0, '1, "RESULT_FLAGS of an empty row read after the table clear");

            // Commands during the table clear after a core reset: a read
            // entry is accepted and waits, a delete behind it is rejected, and
            // a KEY0 write while the read entry waits is kept for the next
            // command. An insert or search needs six KEY writes after the
            // reset, more than the clear leaves time for, so the waiting
            // command is a read entry.
            pulse_core_reset();
            write_register(REG_COMMAND, {15'd0, 3'b000, 1'b0, 2'd0, 8'h02, 3'(OPCODE_READ)});
            write_register(REG_COMMAND, OPCODE_DELETE);
            write_register(REG_KEY0, 32'h0000_0C1F);
            if (board.cycle - core_release_cycle >= TABLE_CLEAR_CYCLES)
                board.note("the commands written after reset arrived after the table clear");
            reg_expect(REG_CMD_STATUS, 32'h6, 32'hE, "CMD_STATUS after a rejected COMMAND write (spec 9.5)");
            wait_command(status);
            if (status[9:1] != 9'h003)
                board.fail($sformatf("CMD_STATUS %h after a read entry and a rejected write, expected outcome 3 and no moves (spec 9.5)",
                                     status));
            reg_expect(REG_RESULT_FLAGS, 32'd0, '1, "RESULT_FLAGS of a read entry that waited for the table clear");
            reg_expect(REG_KEY0, 32'h0000_0C1F, '1, "KEY0 written while a read entry waited");
            key_shadow[0] = 32'h0000_0C1F;
            key_shadow_valid[0] = 1'b1;
            search_key(166'h0C1F, location);
            read_register(REG_CMD_STATUS, data);
            write_register(REG_COMMAND, 32'd7);
            write_register(REG_COMMAND, 32'd0);
            reg_expect(REG_CMD_STATUS, data, '1, "CMD_STATUS after COMMAND writes of opcodes 7 and 0 (spec 9.5)");
            check_status_register("after ignored opcodes");
            wait_ready();

            configure_endpoints();
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;

            // Crowded rows: each key of half 1 has row 3C or C3 in every way,
            // so paths of moves run through eight slots and loop back to rows
            // already on the path
            base = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            for (int i = 0; i < 10; i++) begin
                target[32] = 1'b1;
                for (int w = 0; w < 4; w++)
                    target[8 * w +: 8] = patterns[i][w] ? 8'hC3 : 8'h3C;
                key = board.crafted_key(base, target, i + 1);
                recipe = board.keyed(base, key);
                if (board.key_for(recipe) != key)
                    board.fail("bench: a crafted key does not survive the packet builder");
                insert_key(key, 32'hB000_0000 + i, 1'b1, outcome);
                check_status_register($sformatf("crowded insert %0d", i));
                if (outcome == OUTCOME_DONE)
                    board.add_traffic(recipe, $sformatf("crowded key %0d", i));
                else
                    full_seen++;
                repeat (30) @(posedge control.core_clk);
            end
            note_moves("after the crowded inserts");
            for (int i = 0; i < board.traffic_pool.size(); i++) begin
                crowded.push_back(board.key_for(board.traffic_pool[i]));
                search_key(crowded[$], location);
            end
            scan_rows(crowded, holder);

            // An occupied row of each way: the rows one address bit away, and
            // the same row of the other half, read empty where no crowded
            // key can be placed
            for (int w = 0; w < 4; w++) begin
                int        slot = -1;
                bit        used [int];
                bit [32:0] hash;
                foreach (crowded[i]) begin
                    hash = reference::table_hash(crowded[i]);
                    for (int v = 0; v < 4; v++)
                        used[512 * v + 256 * hash[32] + reference::hash_row(hash, v)] = 1'b1;
                end
                foreach (holder[s])
                    if (slot < 0 && s / 512 == w)
                        slot = s;
                if (slot < 0)
                    continue;
                for (int b = 0; b <= 8; b++) begin
                    int neighbour = b < 8 ? slot ^ (1 << b) : slot ^ 256;
                    if (used.exists(neighbour))
                        continue;
                    read_entry(1'b0, w, neighbour[8], neighbour[7:0], valid, parity_error, read_key, read_action);
                    if (valid || parity_error)
                        board.fail($sformatf("way %0d half %0d row %h reads valid %0d parity error %0d, expected empty (spec 7.4)",
                                             w, neighbour[8], neighbour[7:0], valid, parity_error));
                end
            end

            // Free one row, then insert a key whose own rows are all taken and
            // whose only way in is to move the entry of one of its rows into
            // the free row
            for (int round = 0; round < 1; round++) begin
                int         victim_slot = -1;
                int         mover_slot = -1;
                bit [32:0]  hash;
                bit [165:0] newcomer;
                foreach (holder[slot])
                    if (victim_slot < 0 && !stash_key.exists(holder[slot]))
                        victim_slot = slot;
                foreach (holder[slot]) begin
                    hash = reference::table_hash(holder[slot]);
                    if (mover_slot < 0 && slot / 512 != victim_slot / 512
                        && reference::hash_row(hash, victim_slot / 512) == victim_slot % 256)
                        mover_slot = slot;
                end
                if (victim_slot < 0 || mover_slot < 0) begin
                    board.note("no row pair for a forced move");
                    break;
                end
                key = holder[victim_slot];
                board.remove_traffic(key);
                quiesce_key(key);
                delete_key(key);
                holder.delete(victim_slot);
                // Each way's other row, the mover's row in its own way
                target = reference::table_hash(holder[mover_slot]);
                for (int w = 0; w < 4; w++)
                    if (w == victim_slot / 512)
                        target[8 * w +: 8] = target[8 * w +: 8] == 8'h3C ? 8'hC3
                                           : (target[8 * w +: 8] == 8'hC3 ? 8'h3C
                                              : (target[8 * w +: 8] == 8'h3D ? 8'hC2 : 8'h3D));
                target[8 * (mover_slot / 512) +: 8] = mover_slot % 256;
                newcomer = board.crafted_key(base, target, 40 + round);
                insert_key(newcomer, 32'hB200_0000 + round, 1'b0, outcome);
                if (last_status[8] || last_status[7:4] == 0)
                    board.fail($sformatf("insert with a one-move path: CMD_STATUS %h, expected a move and no stash (spec 7.5)",
                                         last_status));
                board.add_traffic(board.keyed(base, newcomer), $sformatf("key placed by a move %0d", round));
                crowded.push_back(newcomer);
            end
            note_moves("after the forced move");
            core_cycles(100);
            scan_rows(crowded, holder);

            // Deletes under traffic, a second delete of each, and a reinsert
            for (int i = 0; i < 3; i++) begin
                recipe = board.traffic_pool[0];
                key = board.key_for(recipe);
                board.traffic_pool.delete(0);
                board.traffic_names.delete(0);
                quiesce_key(key);
                delete_key(key);
                check_status_register("delete");
                board.send_everywhere(recipe, "deleted key", RESULT_MISS);
                delete_key(key);
                search_key(key, location);
                if (i == 2) begin
                    insert(key, 32'hB100_0000);
                    board.add_traffic(recipe, "reinserted key");
                end
            end
            repeat (200) @(posedge control.core_clk);

            // A full stash: keys of identical hash fill the four ways, then the
            // stash, then fail
            base = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1);
            target = {1'b0, 8'h88, 8'h77, 8'h66, 8'h55};
            for (int i = 0; i < 10; i++) begin
                key = board.crafted_key(base, target, i + 1);
                insert_key(key, 32'hC000_0000 + i, 1'b1, outcome);
                if (i < 4 && last_status[8])
                    board.fail($sformatf("identical key %0d had a free way but went to the stash", i));
                if (i >= 4 && outcome == OUTCOME_DONE && !last_status[8])
                    board.fail($sformatf("identical key %0d found a free way among four full rows", i));
                check_status_register($sformatf("identical insert %0d", i));
                if (outcome == OUTCOME_DONE) begin
                    stash_keys.push_back(key);
                    stash_recipes.push_back(board.keyed(base, key));
                    board.add_traffic(stash_recipes[$], $sformatf("identical key %0d", i));
                end else begin
                    failed_key = key;
                    full_seen++;
                end
            end
            if (board.table_state.stash_count != 4 || full_seen == 0)
                board.fail("the stash never filled");
            repeat (200) @(posedge control.core_clk);

            // Delete from the stash, refill it with the refused key, update in place
            for (int i = stash_keys.size() - 1; i >= 0; i--) begin
                if (stash_key.exists(stash_keys[i])) begin
                    key = stash_keys[i];
                    for (int j = 0; j < board.traffic_pool.size(); j++)
                        if (board.key_for(board.traffic_pool[j]) == key) begin
                            board.traffic_pool.delete(j);
                            board.traffic_names.delete(j);
                            break;
                        end
                    quiesce_key(key);
                    delete_key(key);
                    check_status_register("stash delete");
                    board.send_everywhere(board.keyed(base, key), "key deleted from the stash", RESULT_MISS);
                    break;
                end
            end
            insert_key(failed_key, 32'hC100_0000, 1'b0, outcome);
            if (!last_status[8])
                board.fail("a refused key inserted after a stash delete did not go to the stash");
            check_status_register("stash refill");
            recipe = board.keyed(base, failed_key);
            board.send_everywhere(recipe, "stash refill", RESULT_DECAP);
            foreach (stash_keys[i]) begin
                if (stash_key.exists(stash_keys[i])) begin
                    key = stash_keys[i];
                    for (int j = 0; j < board.traffic_pool.size(); j++)
                        if (board.key_for(board.traffic_pool[j]) == key) begin
                            board.traffic_pool.delete(j);
                            board.traffic_names.delete(j);
                            break;
                        end
                    quiesce_key(key);
                    insert(key, 32'hC200_0000);
                    board.send_everywhere(board.keyed(base, key), "stash entry updated", RESULT_DECAP);
                    search_key(key, location);
                    if (!location[12])
                        board.fail("search of a stash key did not report the stash");
                    read_entry(1'b1, location[14:13], 1'b0, 0, valid, parity_error, read_key, read_action);
                    if (!valid || parity_error || read_key != key || read_action != 32'hC200_0000)
                        board.fail($sformatf("read of stash entry %0d: valid %0d parity error %0d action %h, key %s",
                                             location[14:13], valid, parity_error, read_action,
                                             read_key == key ? "right" : "wrong"));
                    break;
                end
            end
            search_key(stash_keys[0], location);
            read_entry(1'b0, location[2:1], location[3], location[11:4], valid, parity_error, read_key, read_action);
            if (!valid || parity_error || read_key != stash_keys[0] || read_action != 32'hC000_0000)
                board.fail($sformatf("read of way %0d row %h: valid %0d parity error %0d action %h, key %s",
                                     location[2:1], location[11:4], valid, parity_error, read_action,
                                     read_key == stash_keys[0] ? "right" : "wrong"));
            read_entry(1'b0, 1, 1'b0, 8'h01, valid, parity_error, read_key, read_action);
            if (valid || parity_error || read_key != 0)
                board.fail($sformatf("read of an empty row: valid %0d parity error %0d", valid, parity_error));

            // Planted bank faults: a parity error, and an entry that reads as
            // another key with another action
            if ($value$plusargs("sram_flip_match=%h", match)) begin
                base = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
                key = board.crafted_key(base, {1'b1, 8'h4B, 8'h2D, 8'h1E, 8'h0F}, 0, {135'd0, {31{1'b1}}}, {135'd0, match});
                insert(key, 32'hD000_0001);
                board.table_state.error_key[key] = 1'b1;
                board.send_everywhere(board.keyed(base, key), "entry with a parity error", RESULT_LOOKUP_ERROR);
                target = reference::table_hash(key);
                valid = 1'b0;
                for (int w = 0; w < 4; w++) begin
                    bit found_valid;
                    read_entry(1'b0, w, target[32], reference::hash_row(target, w), found_valid, parity_error, read_key, read_action);
                    if (found_valid && read_key == key) begin
                        valid = 1'b1;
                        if (!parity_error)
                            board.fail("read of an entry with a flipped bit did not flag a parity error (spec 9.2)");
                    end
                end
                if (!valid)
                    board.fail("the entry with a parity error was not found by reading its rows");
            end
            if ($value$plusargs("sram_flip2_match=%h", match) && $value$plusargs("sram_flip2_mask=%h", mask)) begin
                bit [165:0] difference = key_bits_of_mask(mask);
                bit [165:0] alias_key;
                if (reference::table_hash(difference) != 0 || difference[165:124] != 0 || difference[30:0] == 0)
                    board.fail("bench: +sram_flip2_mask is not a key difference of zero hash within the source address");
                for (int w = 0; w < 8; w++)
                    if (^mask[32 * w +: 32])
                        board.fail("bench: +sram_flip2_mask changes the parity of a word");
                base = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
                key = board.crafted_key(base, {1'b0, 8'h44, 8'h33, 8'h22, 8'h11}, 0, {135'd0, {31{1'b1}}}, {135'd0, match});
                alias_key = key ^ difference;
                insert(alias_key, 32'hD000_0002);
                insert(key, 32'hD000_0003);
                board.table_state.error_key[alias_key] = 1'b1;
                board.table_state.lost_key[key] = 1'b1;
                board.send_everywhere(board.keyed(base, alias_key), "key found twice with two actions", RESULT_LOOKUP_ERROR);
                board.send_everywhere(board.keyed(base, key), "key stored as another", RESULT_MISS);
            end

            drain();
            check_status_register("end of table test");
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: back-pressure on the classifier streams
        // ---------------------------------------------------------------------


        task test_stalls();
            bring_up();
            configure_endpoints();
            insert_basic_keys();
            board.fill_mixed_pool();
            board.set_ready(0, READY_PERIODIC, 100, 5, 1);
            board.set_ready(1, READY_BURSTS, 100, 400, 300);
            board.set_ready(2, READY_RANDOM, 50);
            board.set_ready(3, READY_RANDOM, 85);
            board.rx_gap_percent[2] = 10;
            board.rx_gap_percent[3] = 30;
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
            repeat (2500) @(posedge control.core_clk);
            board.set_ready(1, READY_PERIODIC, 100, 2, 1);
            repeat (500) @(posedge control.core_clk);
            drain();
            if (board.rx_stalled_cycles[1] == 0)
                board.fail("long tx_tready stalls never held back rx1");

            // One-beat packets with their own checks behind long stalls, so
            // that every store between the buffer and tx fills
            board.traffic_pool.delete();
            board.traffic_names.delete();
            for (int i = 0; i < 6; i++) begin
                packet_recipe recipe = board.tunnel_recipe(TUNNEL_IPIP, 1'b0, 0, INNER_IPV4);
                recipe.inner_l4 = L4_UDP;
                recipe.payload_length = i % 3;
                recipe.inner_l4_mode = i[0] ? CSUM_BAD : CSUM_GOOD;
                recipe.inner_ip_bad = i[1];
                recipe.outer_ip_bad = i == 4;
                board.add_traffic(recipe, $sformatf("one-beat IP in IP %0d", i));
            end
            for (int i = 0; i < 2; i++) begin
                packet_recipe recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
                recipe.inner_ethertype = 16'h88B5;
                recipe.payload_length = 0;
                recipe.vni = i ? 24'h00_0777 : recipe.vni;
                board.add_traffic(recipe, i ? "one-beat miss" : "one-beat hit");
            end
            for (int p = 0; p < 4; p++) begin
                board.set_ready(p, READY_BURSTS, 100, 250, 180 + 10 * p);
                board.rx_gap_percent[p] = 0;
                board.auto_traffic[p] = 1'b1;
            end
            repeat (1000) @(posedge control.core_clk);
            drain();
            for (int p = 0; p < 4; p++)
                board.set_ready(p, READY_ALWAYS);

            // One-beat packets held behind a stall. Each leaves as one beat,
            // so the beats sent match the beats buffered.
            for (int round = 0; round < 3; round++) begin
                int waited = 0;
                for (int p = 0; p < 4; p++) begin
                    board.set_ready(p, READY_HELD);
                    for (int i = 0; i < 20; i++) begin
                        int pick = $urandom_range(board.traffic_pool.size() - 1);
                        board.send(p, board.traffic_pool[pick], board.traffic_names[pick]);
                    end
                end
                while (!board.streams_sent() && waited < 2000) begin
                    @(posedge control.core_clk);
                    waited++;
                end
                if (!board.streams_sent())
                    board.fail("one-beat packets not taken behind a held tx_tready");
                core_cycles(300);
                for (int p = 0; p < 4; p++) begin
                    board.drain_beats[p] = 0;
                    board.drain_edges[p] = 0;
                    for (int i = 0; i < board.expect_queue[p].size(); i++)
                        board.drain_beats[p] += (board.expect_queue[p][i].expected.size() + 63) / 64;
                    board.set_ready(p, READY_ALWAYS);
                end
                drain();
            end
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: traffic from reset and credit exhaustion
        // ---------------------------------------------------------------------

        function packet_recipe short_hit(bit [165:0] key);
            packet_recipe recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.inner_ethertype = 16'h88B5;
            recipe.payload_length = 0;
            recipe.use_key(key);
            return recipe;
        endfunction

        task insert_half_keys(int count, bit half, int first_variant, output bit [165:0] keys [$]);
            packet_recipe base = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            bit [165:0]   key;
            keys.delete();
            for (int i = 0; i < count; i++) begin
                bit [32:0] target = {half, $urandom};
                key = board.crafted_key(base, target, first_variant + i);
                insert(key, {8'hE0, 24'($urandom)});
                keys.push_back(key);
            end
        endtask

        task test_credits();
            bit [165:0] keys [$];
            longint     release_cycle;

            // Beats waiting at every port through reset and the table clear
            #(0.05);
            control.core_rst_n = 1'b0;
            control.reg_rst_n  = 1'b0;
            core_reset_model();
            board.rx_hold_in_reset = 1'b1;
            for (int p = 0; p < 4; p++) begin
                board.rx_first_beat_cycle[p] = -1;
                for (int i = 0; i < 6; i++)
                    board.send(p, short_hit('0), "offered from reset", RESULT_NOT_LOCAL);
            end
            repeat (reset_cycles + 1) @(posedge control.reg_clk);
            #(0.3);
            control.core_rst_n = 1'b1;
            release_cycle = board.cycle;
            #(2.1);
            control.reg_rst_n = 1'b1;
            wait_ready();
            core_cycles(2);
            board.rx_hold_in_reset = 1'b0;
            for (int p = 0; p < 4; p++)
                if (board.rx_first_beat_cycle[p] < release_cycle + TABLE_CLEAR_CYCLES)
                    board.fail($sformatf("rx%0d took its first beat %0d cycles after reset", p,
                                         board.rx_first_beat_cycle[p] - release_cycle));
            drain();

            // Back-to-back single-beat hits on all four ports, all on one half
            configure_endpoints();
            insert_half_keys(12, 1'b0, 1, keys);
            foreach (keys[i])
                board.add_traffic(short_hit(keys[i]), $sformatf("burst key %0d", i));
            for (int p = 0; p < 4; p++) begin
                board.rx_stalled_cycles[p] = 0;
                board.auto_traffic[p] = 1'b1;
            end
            repeat (1500) @(posedge control.core_clk);
            drain();
            for (int p = 0; p < 4; p++)
                if (board.rx_stalled_cycles[p] == 0)
                    board.fail($sformatf("the burst never ran rx%0d out of credits", p));
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: register port
        // ---------------------------------------------------------------------

        task test_regport();
            bit [31:0]    data;
            bit [31:0]    values [7];
            bit [165:0]   key;
            bit [14:0]    location;
            bit           valid;
            bit           parity_error;
            bit [165:0]   read_key;
            bit [31:0]    read_action;
            packet_recipe recipe;
            bit [15:0]    unlisted [$] = '{16'h0002, 16'h0005, 16'h0007, 16'h0014, 16'h0017, 16'h001E,
                                           16'h001F, 16'h0023, 16'h0040, 16'h00FF, 16'h0120, 16'h0200,
                                           16'h0FFF, 16'h1500, 16'h8000, 16'hFFFF};
            bit [15:0]    read_only [$] = '{REG_ID, REG_STATUS, REG_CMD_STATUS, REG_RESULT_ACTION,
                                            REG_RESULT_LOC, REG_RESULT_FLAGS, REG_RESULT_KEY0,
                                            REG_MBIST_RESULT0, REG_MBIST_RESULT1, REG_LOOKUP_ERRORS,
                                            16'h0100, 16'h0113, 16'h011E};

            bring_up();
            reg_expect(REG_ID, ID_VALUE, '1, "ID");
            reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_007F, "STATUS after reset in func mode");
            reg_expect(REG_CMD_STATUS, 32'd0, 32'h0000_0001, "CMD_STATUS after reset");
            reg_expect(REG_MBIST_RESULT0, 32'd0, '1, "MBIST_RESULT0 in func mode");
            reg_expect(REG_MBIST_RESULT1, 32'd0, 32'h0000_FFFF, "MBIST_RESULT1 in func mode");
            reg_expect(REG_LOOKUP_ERRORS, 32'd0, '1, "LOOKUP_ERRORS after reset");

            // Read-write registers
            for (int i = 0; i < 7; i++) begin
                values[i] = $urandom;
                write_register(REG_KEY0 + i, values[i]);
            end
            for (int i = 0; i < 7; i++)
                reg_expect(REG_KEY0 + i, values[i], i == 5 ? 32'h3F : '1, $sformatf("command register %0d", i));
            for (int i = 0; i < 7; i++) begin
                values[i] = ~values[i];
                write_register(REG_KEY0 + i, values[i]);
            end
            for (int i = 0; i < 7; i++)
                reg_expect(REG_KEY0 + i, values[i], i == 5 ? 32'h3F : '1, $sformatf("command register %0d", i));
            forget_shadows();

            // Read-only and unlisted addresses
            foreach (read_only[i])
                write_register(read_only[i], 32'hFFFF_FFFF);
            reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
            reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_007F, "STATUS after a write");
            reg_expect(REG_MBIST_RESULT0, 32'd0, '1, "MBIST_RESULT0 after a write");
            reg_expect(REG_LOOKUP_ERRORS, 32'd0, '1, "LOOKUP_ERRORS after a write");
            reg_expect(16'h0100, 32'd0, '1, "counter after a write");
            foreach (unlisted[i]) begin
                write_register(unlisted[i], 32'hFFFF_FFFF);
                reg_expect(unlisted[i], 32'd0, '1, $sformatf("unlisted address %h", unlisted[i]));
            end

            // Configuration per pipe and for all pipes
            configure_endpoints();
            configure_endpoint(2, 3, 1'b0, ENDPOINT3);
            for (int p = 0; p < 4; p++) begin
                config_write(p, 8'h40, p == 1 ? 32'd8472 : 32'd4789 + 16 * p);
                config_write(p, 8'h41, p == 3 ? 32'd6082 : 32'd6081 + 16 * p);
            end
            configure_endpoint(0, 4, 1'b1, ENDPOINT4);
            insert_basic_keys();
            configure_endpoint(-1, 2, 1'b0, ENDPOINT2, 1'b0);
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_dst = ENDPOINT3;
            recipe.vxlan_port = board.config_of[2].vxlan_port;
            insert(board.key_for(recipe, 2), 32'hF000_0003);
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1);
            recipe.outer_dst = ENDPOINT4;
            insert(board.key_for(recipe, 0), 32'hF000_0004);

            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_dst = ENDPOINT3;
            recipe.vxlan_port = board.config_of[2].vxlan_port;
            board.send_everywhere(recipe, "endpoint 3 on pipe 2 only");
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, 1);
            recipe.vxlan_port = 16'd8472;
            board.send_everywhere(recipe, "VXLAN to port 8472");
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b1);
            board.send_everywhere(recipe, "VXLAN to port 4789");
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, 2);
            recipe.geneve_port = 16'd6082;
            board.send_everywhere(recipe, "Geneve to port 6082");
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1);
            board.send_everywhere(recipe, "Geneve to port 6081");
            recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            recipe.outer_dst = ENDPOINT2;
            board.send_everywhere(recipe, "endpoint 2 disabled");
            recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b1);
            recipe.outer_dst = ENDPOINT4;
            board.send_everywhere(recipe, "endpoint 4 on pipe 0 only");
            drain();
            check_counters();

            // Geneve port set equal to the VXLAN port: VXLAN is taken. A
            // Geneve header with eight option words has the I flag set.
            for (int p = 0; p < 4; p++) begin
                config_write(p, 8'h41, board.config_of[p].vxlan_port);
                recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
                recipe.vni = 24'h01_1002;
                recipe.vxlan_port = board.config_of[p].vxlan_port;
                if (p == 0)
                    insert(board.key_for(recipe, p), 32'hF000_0007);
            end
            for (int p = 0; p < 4; p++)
                for (int copy = 0; copy < 3; copy++) begin
                    recipe = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0, copy);
                    recipe.vxlan_port = board.config_of[p].vxlan_port;
                    board.send(p, recipe, "VXLAN on the shared port", RESULT_DECAP);
                    recipe = board.tunnel_recipe(TUNNEL_GENEVE, 1'b0, copy, INNER_IPV4);
                    recipe.geneve_port = board.config_of[p].vxlan_port;
                    board.send(p, recipe, "Geneve on the shared port", RESULT_MALFORMED);
                    recipe.geneve_words = 8;
                    board.send(p, recipe, "Geneve with eight option words on the shared port", RESULT_DECAP);
                end
            drain();
            for (int p = 0; p < 4; p++)
                config_write(p, 8'h41, 32'd6081);
            check_counters();

            // Command results
            key = board.key_for(board.tunnel_recipe(TUNNEL_GRE, 1'b1));
            search_key(key, location);
            read_entry(1'b0, location[2:1], location[3], location[11:4], valid, parity_error, read_key, read_action);
            if (!valid || parity_error || read_key != key || read_action != board.table_state.action_of[key])
                board.fail("read entry of a found key does not give its key and action");
            delete_key(key);
            delete_key(key);
            search_key(key, location);
            reg_expect(REG_CMD_STATUS, 32'd2, 32'h0000_000F, "CMD_STATUS after a search that missed");
            insert(key, 32'hF000_0005);
            reg_expect(REG_CMD_STATUS, 32'd0, 32'h0000_030F, "CMD_STATUS after an insert");
            insert(key, 32'hF000_0006);
            reg_expect(REG_CMD_STATUS, 32'h200, 32'h0000_030F, "CMD_STATUS after an update");
            check_status_register("end of register test");

            // All eight endpoints on every pipe, first as IPv6 and then as
            // IPv4, each address word its own value, and traffic to each
            // after later configuration writes
            for (int round = 0; round < 2; round++) begin
                for (int e = 0; e < 8; e++)
                    configure_endpoint(-1, e, round == 0,
                                       round == 0 ? {16'hFD00, 8'(e), 8'h11, 8'(e), 8'h22, 8'(e), 8'h33, 8'(e), 8'h44,
                                                     8'(e), 8'h55, 8'(e), 8'h66, 16'h0001 + 16'(e)}
                                                  : {96'd0, 8'h0A, 8'(e), 8'h77, 8'h01 + 8'(e)});
                for (int p = 0; p < 4; p++)
                    config_write(p, 8'h40, board.config_of[p].vxlan_port);
                for (int p = 0; p < 4; p++)
                    for (int e = 0; e < 8; e++) begin
                        bit [127:0] address = board.config_of[p].endpoint_address[e];
                        recipe = board.tunnel_recipe(TUNNEL_VXLAN, round == 0, e % 3);
                        recipe.outer_dst = round == 0 ? address : {96'd0, address[31:0]};
                        recipe.vni = 24'h05_0000 + e;
                        recipe.vxlan_port = board.config_of[p].vxlan_port;
                        for (int copy = 0; copy < 3; copy++)
                            board.send(p, recipe, $sformatf("VXLAN to endpoint %0d", e), RESULT_MISS);
                    end
                drain();
            end
            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: each reset alone and both, in mid-traffic
        // ---------------------------------------------------------------------

        // First accesses after a core reset: the table clear is seen, and
        // every register of the register map is back at its reset value
        task check_fresh_core(string what, bit all_registers);
            bit [31:0] data;
            read_register(REG_STATUS, data);
            if (data[0] && board.cycle - core_release_cycle < TABLE_CLEAR_CYCLES)
                board.fail($sformatf("%s: STATUS shows the table ready %0d cycles after reset", what,
                                     board.cycle - core_release_cycle));
            reg_expect(REG_ID, ID_VALUE, '1, what);
            reg_expect(REG_KEY0, 32'd0, '1, {what, ": KEY0"});
            reg_expect(REG_ACTION, 32'd0, '1, {what, ": ACTION"});
            reg_expect(REG_CMD_STATUS, 32'd0, '1, {what, ": CMD_STATUS"});
            reg_expect(REG_LOOKUP_ERRORS, 32'd0, '1, {what, ": LOOKUP_ERRORS"});
            if (all_registers) begin
                for (int i = 1; i < 6; i++)
                    reg_expect(REG_KEY0 + i, 32'd0, '1, {what, ": KEY registers"});
                reg_expect(REG_RESULT_ACTION, 32'd0, '1, {what, ": RESULT_ACTION"});
                reg_expect(REG_RESULT_LOC, 32'd0, '1, {what, ": RESULT_LOC"});
                reg_expect(REG_RESULT_FLAGS, 32'd0, '1, {what, ": RESULT_FLAGS"});
                for (int i = 0; i < 6; i++)
                    reg_expect(REG_RESULT_KEY0 + i, 32'd0, '1, {what, ": RESULT_KEY registers"});
                reg_expect(REG_MBIST_RESULT0, 32'd0, '1, {what, ": MBIST_RESULT0"});
                check_counters();
            end
            wait_ready();
            reg_expect(REG_STATUS, 32'h1, 32'h7F, {what, ", table clear done"});
        endtask

        // A core reset with the traffic held back for the checks after it
        task core_reset_in_traffic(string what, bit all_registers);
            pulse_core_reset();
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b0;
            check_fresh_core(what, all_registers);
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
        endtask

        // A register access that holds reg_req for some cycles after reg_ack
        task hold_access(input bit [15:0] address, input int hold, output bit [31:0] data);
            bit completed;
            reg_access(1'b0, address, 32'd0, data, completed, hold);
            if (!completed)
                board.fail("an access held after its acknowledge never finished");
        endtask

        // An insert whose COMMAND write is cut by a register reset at the
        // given reg_clk edge, then repeated with another action (Zakynthos-TTE
        // protocol models, section 4, case M1)
        task insert_cut_by_register_reset(bit [165:0] key, int edge_count);
            bit [31:0]  status;
            bit [31:0]  data;
            bit         completed;
            bit [14:0]  location;
            bit         ran;
            load_key(key);
            write_register(REG_ACTION, 32'h7700_0000 + edge_count);
            action_shadow_valid = 1'b0;
            fork
                reg_access(1'b1, REG_COMMAND, OPCODE_INSERT, data, completed);
                begin
                    while (control.reg_req !== 1'b1)
                        @(posedge control.reg_clk);
                    repeat (edge_count) @(posedge control.reg_clk);
                    pulse_reg_reset();
                end
            join
            wait_command(status);
            command(OPCODE_SEARCH, key, 32'd0, 14'd0, status);
            ran = status[3:1] == OUTCOME_DONE;
            if (ran)
                reg_expect(REG_RESULT_ACTION, 32'h7700_0000 + edge_count, '1, "action of an insert cut by a register reset");
            write_register(REG_ACTION, 32'h7800_0000 + edge_count);
            write_register(REG_COMMAND, OPCODE_INSERT);
            wait_command(status);
            if (status[3:1] != OUTCOME_DONE || status[9] != ran)
                board.fail($sformatf("insert repeated after a register reset at edge %0d: CMD_STATUS %h, first insert %s (spec 9.5)",
                                     edge_count, status, ran ? "ran" : "did not run"));
            board.table_state.action_of[key] = 32'h7800_0000 + edge_count;
            search_key(key, location);
            delete_key(key);
            write_register(REG_COMMAND, OPCODE_DELETE);
            wait_command(status);
            if (status[3:1] != OUTCOME_NOT_FOUND)
                board.fail($sformatf("a second copy of a key was left by an insert cut at edge %0d (spec 9.5)", edge_count));
        endtask

        task wait_table_ready(string what);
            bit [31:0] data;
            int        reads = 0;
            do begin
                read_register(REG_STATUS, data);
                reads++;
            end while (!data[0] && reads < 40);
            if (!data[0])
                board.fail($sformatf("%s: STATUS %h, the table clear never ended (spec 8)", what, data));
        endtask

        // Read entry of each stash entry. With none in use every result
        // register must read 0, unknown bits included.
        task check_stash_empty(string what);
            bit [31:0]   status;
            logic [31:0] data;
            string       wrong;
            for (int index = 0; index < 4; index++) begin
                write_register(REG_COMMAND, 32'h0000_4004 | (index << 3));
                wait_command(status);
                if (status[3:1] != OUTCOME_DONE)
                    board.fail($sformatf("%s: read entry of stash entry %0d gives CMD_STATUS %h", what, index, status));
                wrong = "";
                for (int r = 0; r < 8; r++) begin
                    bit [15:0] address = r == 0 ? REG_RESULT_FLAGS : (r < 7 ? REG_RESULT_KEY0 + r - 1 : REG_RESULT_ACTION);
                    read_register_states(address, data);
                    if (data !== 32'd0)
                        wrong = {wrong, $sformatf(" %s %h", r == 0 ? "RESULT_FLAGS"
                                                         : (r < 7 ? $sformatf("RESULT_KEY%0d", r - 1) : "RESULT_ACTION"), data)};
                end
                if (wrong != "")
                    board.fail($sformatf("%s: read entry of empty stash entry %0d gives%s, expected all 0 (spec 7.5)",
                                         what, index, wrong));
            end
        endtask

        // Stash entries read as empty entries at power-up and after a core
        // reset that found all four in use
        task stash_across_core_reset();
            bit [165:0] base = reference::make_key(TUNNEL_VXLAN, 0, 32'h0000_5A00, 128'h0A05_0000);
            bit [165:0] free = {14'd0, 24'hFF_FFFF, 96'd0, 32'hFFFF_FFFF};
            bit [32:0]  target = {1'b1, 8'h5A, 8'hA5, 8'h3C, 8'hC2};
            bit [165:0] key;
            int         outcome;

            board.note("stash entries after power-up and after a core reset");
            check_stash_empty("after power-up");

            // Four keys of one row in every way fill those rows, four more the stash
            for (int i = 0; i < 8; i++) begin
                if (!reference::key_with_hash(base, free, target, '1, i + 1, key))
                    board.fail("bench: no key with the wanted hash");
                insert_key(key, 32'hE500_0000 + i, 1'b0, outcome);
                if (last_status != (i < 4 ? 32'h000 : 32'h100))
                    board.fail($sformatf("key %0d of one row in every way: CMD_STATUS %h, expected %s (spec 7.5)",
                                         i, last_status, i < 4 ? "000" : "100, in the stash"));
            end
            check_status_register("stash filled");

            pulse_core_reset();
            wait_table_ready("stash test");
            check_stash_empty("after a core reset");
            check_status_register("after the stash reads");
        endtask

        task test_resets();
            bit [31:0]  data;
            bit [165:0] key;

            bring_up();
            stash_across_core_reset();
            configure_endpoints();
            insert_basic_keys();
            board.fill_mixed_pool();
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
            core_cycles(400);

            // Core reset alone, then an access in the first cycle after it
            board.note("core reset in traffic");
            core_reset_in_traffic("first access after a core reset", 1'b1);
            core_cycles(200);
            drain();
            configure_endpoints();
            resume_traffic();
            core_cycles(200);
            drain();
            insert_basic_keys();
            resume_traffic();
            core_cycles(200);

            // Register reset alone while traffic runs: the table and the
            // configuration stay, and an access may start in the first cycle
            board.note("register reset in traffic");
            pulse_reg_reset();
            reg_expect(REG_ID, ID_VALUE, '1, "first access after a register reset");
            write_register(REG_KEY0, 32'h1234_5678);
            reg_expect(REG_KEY0, 32'h1234_5678, '1, "KEY0 after a register reset");
            forget_shadows();
            core_cycles(200);
            check_status_register("after a register reset");

            // An insert cut by a register reset in each cycle of its access
            board.note("inserts cut by register resets");
            key = board.key_for(board.tunnel_recipe(TUNNEL_VXLAN, 1'b1)) ^ 166'h5A5;
            for (int k = 0; k < 11; k++)
                insert_cut_by_register_reset(key, k);

            // reg_req held 20 cycles after reg_ack, with a core reset inside
            // (case M3)
            board.note("request held through a core reset");
            fork
                hold_access(REG_ID, 20, data);
                begin
                    while (control.reg_ack !== 1'b1)
                        @(posedge control.reg_clk);
                    repeat (3) @(posedge control.reg_clk);
                    pulse_core_reset();
                end
            join
            if (data != ID_VALUE)
                board.fail($sformatf("read of ID held through a core reset gave %h", data));
            check_fresh_core("access after a core reset under a held request", 1'b0);
            drain();

            // Both together, released in either order
            for (int order = 0; order < 2; order++) begin
                board.note($sformatf("both resets, order %0d", order));
                configure_endpoints();
                insert_basic_keys();
                for (int p = 0; p < 4; p++)
                    board.auto_traffic[p] = 1'b1;
                core_cycles(200);
                #($urandom_range(1, 700) / 1000.0);
                control.core_rst_n = 1'b0;
                control.reg_rst_n  = 1'b0;
                board.rx_flush = 1'b1;
                core_reset_model();
                repeat (reset_cycles) @(posedge control.reg_clk);
                flush_streams();
                for (int p = 0; p < 4; p++)
                    board.auto_traffic[p] = 1'b0;
                if (order == 0) begin
                    #(0.3) control.core_rst_n = 1'b1;
                    core_release_cycle = board.cycle;
                    #(3.1) control.reg_rst_n = 1'b1;
                end else begin
                    #(0.3) control.reg_rst_n = 1'b1;
                    #(1.9) control.core_rst_n = 1'b1;
                    core_release_cycle = board.cycle;
                end
                check_fresh_core($sformatf("first access after both resets, order %0d", order), 1'b0);
            end
            configure_endpoints();
            insert_basic_keys();
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
            core_cycles(300);
            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: core resets in each cycle of register-port handshakes
        // ---------------------------------------------------------------------

        // Core cycles from reg_req to reg_ack of a plain read
        task access_length(output int cycles);
            bit [31:0] data;
            bit        completed;
            longint    start;
            fork
                reg_access(1'b0, REG_ID, 32'd0, data, completed);
                begin
                    while (control.reg_req !== 1'b1)
                        @(posedge control.core_clk);
                    start = board.cycle;
                    while (control.reg_ack !== 1'b1)
                        @(posedge control.core_clk);
                    cycles = board.cycle - start;
                end
            join
        endtask

        // Reads run back to back, and a core reset starts the given number of
        // core cycles after reg_req of the read numbered target rises
        task reads_with_core_reset(input bit [15:0] addresses [$], input int target, input int delay,
                                   output bit [31:0] values [$]);
            bit [31:0] data;
            values.delete();
            fork
                foreach (addresses[i]) begin
                    read_register(addresses[i], data);
                    values.push_back(data);
                end
                begin
                    int seen = 0;
                    bit last_request = 1'b0;
                    while (seen <= target) begin
                        @(posedge control.core_clk);
                        if (control.reg_req === 1'b1 && !last_request)
                            seen++;
                        last_request = control.reg_req === 1'b1;
                    end
                    repeat (delay) @(posedge control.core_clk);
                    pulse_core_reset();
                end
            join
        endtask

        // ---------------------------------------------------------------------
        // Commands whose operands a core reset has cleared
        // ---------------------------------------------------------------------

        task load_operands(bit [165:0] key, bit [31:0] action);
            load_key(key);
            write_register(REG_ACTION, action);
            action_shadow = action;
            action_shadow_valid = 1'b1;
        endtask

        task expect_rejected(string what);
            bit [31:0] status;
            wait_command(status);
            if (status != 32'h0000_0006)
                board.fail($sformatf("%s: CMD_STATUS %h, expected 006, rejected because a core reset cleared its operands (spec 9.5)",
                                     what, status));
        endtask

        task search_zero_key(string what);
            bit [31:0] status;
            command(OPCODE_SEARCH, '0, 32'd0, 14'd0, status);
            if (status[3:1] != OUTCOME_NOT_FOUND)
                board.fail($sformatf("%s: a search of the all-zero key gives CMD_STATUS %h, expected not found (spec 9.5)",
                                     what, status));
        endtask

        // A COMMAND write whose reg_req rises just before a core reset, held
        // until reg_ack. The access is carried out after the reset, once.
        task command_meets_core_reset(int opcode, string what);
            bit [31:0] data;
            bit        completed;
            bit        done = 1'b0;
            int        rises = 0;
            fork
                begin
                    reg_access(1'b1, REG_COMMAND, opcode, data, completed);
                    done = 1'b1;
                end
                begin
                    @(posedge control.reg_req);
                    pulse_core_reset();
                end
                begin
                    bit ack_before = 1'b0;
                    while (!done) begin
                        @(posedge control.reg_clk);
                        if (control.reg_ack === 1'b1 && !ack_before)
                            rises++;
                        ack_before = control.reg_ack === 1'b1;
                    end
                end
            join
            if (!completed || rises != 1)
                board.fail($sformatf("%s: reg_ack rose %0d times for the COMMAND write that met a core reset (interface 6.2)",
                                     what, rises));
            expect_rejected(what);
        endtask

        task commands_across_core_reset();
            bit [165:0] key = reference::make_key(TUNNEL_VXLAN, 0, 32'h0051_7A03, 128'h0A0B_0C0D);
            bit [14:0]  location;
            bit [31:0]  words [6];

            board.note("commands whose operands a core reset cleared");
            wait_table_ready("command test");

            // Insert written just before a core reset
            load_operands(key, 32'h1234_5678);
            command_meets_core_reset(OPCODE_INSERT, "insert that met a core reset");
            search_key(key, location);
            search_zero_key("after an insert that met a core reset");

            // Operands written before a core reset, commands after it
            load_operands(key, 32'h1234_5678);
            pulse_core_reset();
            wait_table_ready("command test");
            write_register(REG_COMMAND, OPCODE_INSERT);
            expect_rejected("insert after a core reset that cleared its operands");
            write_register(REG_COMMAND, OPCODE_SEARCH);
            expect_rejected("search after a core reset that cleared its operands");
            check_status_register("after rejected commands");
            search_key(key, location);
            search_zero_key("after rejected commands");

            // The key written again without the action, then with it
            load_key(key);
            write_register(REG_COMMAND, OPCODE_INSERT);
            expect_rejected("insert with KEY0 to KEY5 written after a core reset and ACTION not");
            insert(key, 32'h1234_5678);
            search_key(key, location);

            // Delete written just before a core reset
            command_meets_core_reset(OPCODE_DELETE, "delete that met a core reset");
            wait_table_ready("command test");
            check_status_register("after a delete that met a core reset");

            // Each KEY word left out once
            for (int i = 0; i < 5; i++)
                words[i] = key[32 * i +: 32];
            words[5] = {26'd0, key[165:160]};
            for (int skipped = 0; skipped < 6; skipped++) begin
                pulse_core_reset();
                for (int i = 0; i < 6; i++)
                    if (i != skipped)
                        write_register(REG_KEY0 + i, words[i]);
                write_register(REG_COMMAND, OPCODE_SEARCH);
                expect_rejected($sformatf("search with KEY%0d not written after a core reset", skipped));
            end
            search_key(key, location);
        endtask

        task test_handshake();
            bit [31:0] values [$];
            bit [15:0] addresses [$];
            bit [31:0] keys [6];
            int        length;

            bring_up();
            access_length(length);
            board.note($sformatf("a read takes %0d core cycles from reg_req to reg_ack", length));

            // Read of ID with a core reset from each cycle of the access on
            // (case M2)
            addresses = '{REG_ID};
            for (int delay = 0; delay <= length + 2; delay++) begin
                reads_with_core_reset(addresses, 0, delay, values);
                if (values[0] != ID_VALUE)
                    board.fail($sformatf("read of ID with a core reset %0d cycles into it gave %h (spec 9.6)",
                                         delay, values[0]));
            end

            // Reads of KEY0 to KEY5 back to back, with a core reset in each
            // fourth cycle of the third (case M4)
            for (int delay = 0; delay <= length + 2; delay += 4) begin
                for (int i = 0; i < 6; i++) begin
                    keys[i] = 32'hA500_0000 + (delay << 8) + i;
                    write_register(REG_KEY0 + i, i == 5 ? keys[i] & 32'h3F : keys[i]);
                end
                addresses = '{REG_KEY0, REG_KEY0 + 16'd1, REG_KEY0 + 16'd2, REG_KEY0 + 16'd3,
                              REG_KEY0 + 16'd4, REG_KEY0 + 16'd5};
                reads_with_core_reset(addresses, 2, delay, values);
                for (int i = 0; i < 6; i++)
                    if (values[i] != 0 && values[i] != (i == 5 ? keys[i] & 32'h3F : keys[i]))
                        board.fail($sformatf("read of KEY%0d around a core reset %0d cycles into the third read gave %h (spec 9.6)",
                                             i, delay, values[i]));
                forget_shadows();
            end

            // Both resets together in each reg_clk cycle of a read
            for (int k = 0; k < 10; k++) begin
                bit [31:0] data;
                bit        completed;
                fork
                    reg_access(1'b0, REG_ID, 32'd0, data, completed);
                    begin
                        while (control.reg_req !== 1'b1)
                            @(posedge control.reg_clk);
                        repeat (k) @(posedge control.reg_clk);
                        fork
                            pulse_core_reset();
                            pulse_reg_reset();
                        join
                    end
                join
                if (completed && data != ID_VALUE)
                    board.fail($sformatf("read of ID cut by both resets at edge %0d gave %h", k, data));
                reg_expect(REG_ID, ID_VALUE, '1, $sformatf("read after both resets at edge %0d", k));
            end

            commands_across_core_reset();

            // Traffic still runs after all of it
            wait_ready();
            configure_endpoints();
            insert_basic_keys();
            board.fill_mixed_pool();
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
            core_cycles(300);
            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: memory BIST
        // ---------------------------------------------------------------------

        task wait_mbist(string what, int limit = 4096);
            int waited = 0;
            while (control.mbist_done !== 1'b1 && waited < limit) begin
                @(posedge control.core_clk);
                waited++;
                if (waited == 20 && control.mbist_done !== 1'b0)
                    board.fail($sformatf("%s: mbist_done is %b soon after reset", what, control.mbist_done));
            end
            if (control.mbist_done !== 1'b1)
                board.fail($sformatf("%s: mbist_done not high after %0d cycles", what, limit));
            else
                board.note($sformatf("%s: BIST done after %0d cycles", what, waited));
        endtask

        task check_mbist_results(string what, bit [47:0] expected);
            bit [31:0] data;
            if (control.mbist_fail !== (expected != 0))
                board.fail($sformatf("%s: mbist_fail is %b", what, control.mbist_fail));
            reg_expect(REG_MBIST_RESULT0, expected[31:0], '1, {what, ": MBIST_RESULT0"});
            reg_expect(REG_MBIST_RESULT1, {16'd0, expected[47:32]}, '1, {what, ": MBIST_RESULT1"});
            read_register(REG_STATUS, data);
            if (!data[2] || data[3] != (expected != 0))
                board.fail($sformatf("%s: STATUS %h, expected BIST done and fail %0d", what, data, expected != 0));
            repeat (100) @(posedge control.core_clk);
            if (control.mbist_done !== 1'b1)
                board.fail($sformatf("%s: mbist_done fell", what));
        endtask

        task test_mbist();
            bit [47:0] faulty = '0;
            string     list;
            real       fault_ns;

            control.mbist_en = 1'b1;
            #(0.05);
            control.core_rst_n = 1'b0;
            control.reg_rst_n  = 1'b0;
            repeat (reset_cycles + 1) @(posedge control.reg_clk);
            #(0.2) control.core_rst_n = 1'b1;
            #(1.1) control.reg_rst_n = 1'b1;
            wait_mbist("clean macros");
            check_mbist_results("clean macros", '0);

            // Macros named by +mbist_faulty (numbers as in MBIST_RESULT) carry a
            // stuck bit from +sram_stuck_from_ns on
            if ($value$plusargs("mbist_faulty=%s", list)) begin
                int start = 0;
                for (int i = 0; i <= list.len(); i++)
                    if (i == list.len() || list[i] == ",") begin
                        faulty[list.substr(start, i - 1).atoi()] = 1'b1;
                        start = i + 1;
                    end
                if (!$value$plusargs("sram_stuck_from_ns=%f", fault_ns))
                    fault_ns = 0.0;
                if ($realtime > fault_ns)
                    board.fail("bench: the clean BIST run ended after the planted fault took effect");
                while ($realtime <= fault_ns)
                    @(posedge control.core_clk);
                pulse_core_reset();
                wait_mbist("planted faults");
                check_mbist_results("planted faults", faulty);
            end

            // A stuck bit in every macro from +sram_stuck_all_from_ns on
            if ($value$plusargs("sram_stuck_all_from_ns=%f", fault_ns)) begin
                if ($realtime > fault_ns)
                    board.fail("bench: the BIST runs ended after the faults in every macro took effect");
                while ($realtime <= fault_ns)
                    @(posedge control.core_clk);
                pulse_core_reset();
                wait_mbist("a fault in every macro");
                check_mbist_results("a fault in every macro", {48{1'b1}});
            end
        endtask

        // ---------------------------------------------------------------------
        // Test: line rate
        // ---------------------------------------------------------------------

        bit inserting = 1'b0;
        int inserts_made = 0;

        task insert_loop(bit half, int first_variant);
            packet_recipe base = board.tunnel_recipe(TUNNEL_VXLAN, 1'b0);
            inserts_made = 0;
            while (inserting) begin
                insert(board.crafted_key(base, {half, $urandom}, first_variant + inserts_made), {8'h90, 24'($urandom)});
                inserts_made++;
            end
        endtask


        // Frames out of the slowest port in a window, as a share of line rate
        task measure(int ports, int warm_up, int window, real line_pps, output real percent);
            longint slowest = -1;
            for (int p = 0; p < 4; p++)
                board.tx_window_frames[p] = 0;
            repeat (warm_up) @(posedge control.core_clk);
            board.counting = 1'b1;
            repeat (window) @(posedge control.core_clk);
            board.counting = 1'b0;
            for (int p = 0; p < ports; p++)
                if (slowest < 0 || board.tx_window_frames[p] < slowest)
                    slowest = board.tx_window_frames[p];
            percent = 100.0 * slowest / (window * board.period_ns * 1.0e-9) / line_pps;
        endtask

        task test_line_rate();
            bit [165:0] keys [$];
            real        percent;
            int         single_bytes = 70;

            bring_up();
            configure_endpoints();
            insert_half_keys(16, 1'b0, 1, keys);

            // 128-byte frames on every port, all on one half, with inserts
            foreach (keys[i])
                board.add_traffic(board.sized_hit(keys[i], 128), $sformatf("128-byte frame, key %0d", i));
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
            inserting = 1'b1;
            fork
                insert_loop(1'b0, 100);
            join_none
            measure(4, 800, 4000, 400.0e9 / (148 * 8), percent);
            inserting = 1'b0;
            board.note($sformatf("128-byte frames: %0d, %0d, %0d, %0d in the window, %0d inserts",
                                 board.tx_window_frames[0], board.tx_window_frames[1], board.tx_window_frames[2],
                                 board.tx_window_frames[3], inserts_made));
            $display("FIGURE line_rate_pct %.2f", percent);
            if (percent < 100.0)
                board.fail($sformatf("128-byte tunneled frames carried at %.2f%% of line rate on the slowest port (spec 11.2)",
                                     percent));
            wait (!reg_port_taken);
            drain();

            // 70-byte frames on one pipe
            void'($value$plusargs("single_pipe_bytes=%d", single_bytes));
            board.traffic_pool.delete();
            board.traffic_names.delete();
            foreach (keys[i])
                board.add_traffic(board.sized_hit(keys[i], single_bytes), $sformatf("%0d-byte frame, key %0d", single_bytes, i));
            board.auto_traffic[0] = 1'b1;
            measure(1, 300, 2000, 400.0e9 / ((single_bytes + 20) * 8), percent);
            board.note($sformatf("%0d-byte frames on pipe 0: %0d in 2000 cycles", single_bytes, board.tx_window_frames[0]));
            $display("FIGURE line_rate_%0d_pct %.2f", single_bytes, percent);
            if (percent < 100.0)
                board.fail($sformatf("%0d-byte tunneled frames carried at %.2f%% of line rate on one port (spec 11.3)",
                                     single_bytes, percent));
            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: peak workload
        // ---------------------------------------------------------------------

        task test_workload();
            bit [165:0]   keys [$];
            packet_recipe recipe;
            int           cycles = 4000;

            void'($value$plusargs("cycles=%d", cycles));
            bring_up();
            configure_endpoints();
            insert_half_keys(8, 1'b0, 1, keys);
            foreach (keys[i]) begin
                board.add_traffic(short_hit(keys[i]), $sformatf("64-byte VXLAN, key %0d", i));
            end
            insert_half_keys(8, 1'b1, 50, keys);
            foreach (keys[i]) begin
                recipe = short_hit(keys[i]);
                recipe.inner_ethertype = 16'($urandom);
                board.add_traffic(recipe, $sformatf("64-byte VXLAN, key %0d", i + 8));
            end
            for (int p = 0; p < 4; p++)
                board.auto_traffic[p] = 1'b1;
            repeat (200) @(posedge control.core_clk);
            inserting = 1'b1;
            fork
                insert_loop(1'b1, 200);
            join_none
            $display("FIGURE workload_start_ns %.1f", $realtime);
            repeat (cycles) @(posedge control.core_clk);
            $display("FIGURE workload_end_ns %.1f", $realtime);
            $display("FIGURE cycles %0d", cycles);
            inserting = 1'b0;
            board.note($sformatf("workload: %0d, %0d, %0d, %0d frames out, %0d inserts", board.tx_frames[0], board.tx_frames[1],
                                 board.tx_frames[2], board.tx_frames[3], inserts_made));
            wait (!reg_port_taken);
            drain();
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Test: random traffic and table changes
        // ---------------------------------------------------------------------

        bit frozen_key [bit [165:0]];
        bit feeding = 1'b0;


        task feed_random();
            while (feeding) begin
                for (int p = 0; p < 4; p++) begin
                    if (board.send_queue[p].size() < 3) begin
                        string        name;
                        packet_recipe recipe = board.random_recipe(name);
                        packet_item   item = board.make_item(p, recipe, name, -1, 10);
                        if (item.looked_up && frozen_key.exists(item.key)) begin
                            board.in_flight[item.key]--;
                            if (board.in_flight[item.key] == 0)
                                board.in_flight.delete(item.key);
                        end else
                            board.send_queue[p].push_back(item);
                    end
                end
                @(posedge control.core_clk);
            end
        endtask

        task test_random();
            int           rounds = 8;
            bit [165:0]   key;
            bit [165:0]   extra [$];
            packet_recipe recipe;
            int           types [4] = '{TUNNEL_VXLAN, TUNNEL_GENEVE, TUNNEL_GRE, TUNNEL_IPIP};

            void'($value$plusargs("rounds=%d", rounds));
            bring_up();
            configure_endpoints();
            insert_basic_keys();
            for (int p = 0; p < 4; p++) begin
                board.set_ready(p, $urandom_range(3), $urandom_range(40, 95), $urandom_range(3, 60), 1);
                if (board.ready_mode[p] == READY_BURSTS)
                    board.ready_low[p] = board.ready_period[p] / 2;
                board.rx_gap_percent[p] = $urandom_range(0, 25);
            end
            feeding = 1'b1;
            fork
                feed_random();
            join_none
            for (int round = 0; round < rounds; round++) begin
                core_cycles(300);

                // Delete and reinsert a key in use, with its traffic held back
                recipe = board.tunnel_recipe(types[$urandom_range(3)], $urandom_range(1), 0,
                                             $urandom_range(1) ? INNER_IPV4 : INNER_ETHERNET);
                key = board.key_for(recipe);
                frozen_key[key] = 1'b1;
                quiesce_key(key);
                delete_key(key);
                insert(key, 32'h8000_0000 + round);
                frozen_key.delete(key);

                // Keys that no traffic uses, in and out
                key = board.crafted_key(board.tunnel_recipe(TUNNEL_GRE, 1'b1), {1'($urandom), $urandom}, round + 1);
                insert(key, 32'h8100_0000 + round);
                extra.push_back(key);
                if (round % 3 == 2) begin
                    delete_key(extra[0]);
                    void'(extra.pop_front());
                end
                for (int p = 0; p < 4; p++)
                    if ($urandom_range(3) == 0)
                        board.set_ready(p, $urandom_range(3), $urandom_range(40, 95), $urandom_range(3, 60), 1);
            end
            feeding = 1'b0;
            drain(40000);
            for (int p = 0; p < 4; p++)
                board.set_ready(p, READY_ALWAYS);
            check_counters();
        endtask

        // ---------------------------------------------------------------------
        // Run
        // ---------------------------------------------------------------------

        task run();
            case (board.test_name)
                "formats":   test_formats();
                "checksums": test_checksums();
                "table":     test_table();
                "stalls":    test_stalls();
                "credits":   test_credits();
                "regport":   test_regport();
                "resets":    test_resets();
                "handshake": test_handshake();
                "mbist":     test_mbist();
                "line_rate": test_line_rate();
                "workload":  test_workload();
                "random":    test_random();

                // Parts of the runs above, for short runs
                "command_reset": begin
                    bring_up();
                    commands_across_core_reset();
                end
                "stash_reset": begin
                    bring_up();
                    stash_across_core_reset();
                end

                default:     board.fail($sformatf("no test named %s", board.test_name));
            endcase
        endtask

    endclass

endpackage
