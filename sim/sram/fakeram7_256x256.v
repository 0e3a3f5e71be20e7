// ============================================================================
// fakeram7_256x256.v : behavioural model of the fakeram7_256x256 macro
// ============================================================================

module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:255];

    // ------------------------------------------------------------------------
    // Planted faults, off unless a plusarg selects them
    // ------------------------------------------------------------------------

    // +sram_flip_match=H +sram_flip_mask=H (and +sram_flip2_*): a written word
    // whose bits 30:0 equal the match is stored with the mask's bits inverted.
    // +sram_stuck=NAME,... +sram_stuck_bit=N +sram_stuck_value=V
    // +sram_stuck_from_ns=T: in every instance whose path contains one of the
    // names, bit N of every word written from time T on is stored as V.
    // +sram_stuck_all_from_ns=T2 does the same in every instance from T2 on.
    reg         flip_on;
    reg [30:0]  flip_match;
    reg [255:0] flip_mask;
    reg         flip2_on;
    reg [30:0]  flip2_match;
    reg [255:0] flip2_mask;
    reg         stuck_on;
    integer     stuck_bit;
    reg         stuck_value;
    real        stuck_from_ns;
    real        stuck_all_from_ns;

    // Paths compare with '.', '[', ']', '\\' and ' ' all read as '_', and a
    // name matches where its parts appear in order, so that names match in the
    // RTL and in flattened layout netlists, which prefix or join them, alike
    function automatic string plain(input string path);
        string result = path;
        for (int i = 0; i < result.len(); i++)
            if (result[i] inside {".", "[", "]", "\\", " "})
                result[i] = "_";
        return result;
    endfunction

    function automatic int find_from(input string text, input string part, input int from);
        for (int j = from; j + part.len() <= text.len(); j++)
            if (text.substr(j, j + part.len() - 1) == part)
                return j;
        return -1;
    endfunction

    function automatic bit parts_in_order(input string name, input string here);
        int position = 0;
        int start = 0;
        for (int i = 0; i <= name.len(); i++) begin
            if (i == name.len() || name[i] == ".") begin
                if (i > start) begin
                    string part = plain(name.substr(start, i - 1));
                    int found = find_from(here, part, position);
                    if (found < 0)
                        return 1'b0;
                    position = found + part.len();
                end
                start = i + 1;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit named_here(input string names, input string here);
        int start = 0;
        here = plain(here);
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                if (i > start && parts_in_order(names.substr(start, i - 1), here))
                    return 1'b1;
                start = i + 1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        string names;
        flip_on  = $value$plusargs("sram_flip_match=%h", flip_match);
        flip_mask = '0;
        void'($value$plusargs("sram_flip_mask=%h", flip_mask));
        flip2_on = $value$plusargs("sram_flip2_match=%h", flip2_match);
        flip2_mask = '0;
        void'($value$plusargs("sram_flip2_mask=%h", flip2_mask));
        stuck_on = 1'b0;
        stuck_bit = 0;
        stuck_value = 1'b0;
        stuck_from_ns = 0.0;
        stuck_all_from_ns = -1.0;
        if ($value$plusargs("sram_stuck=%s", names))
            stuck_on = named_here(names, $sformatf("%m"));
        void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
        void'($value$plusargs("sram_stuck_value=%d", stuck_value));
        void'($value$plusargs("sram_stuck_from_ns=%f", stuck_from_ns));
        void'($value$plusargs("sram_stuck_all_from_ns=%f", stuck_all_from_ns));
    end

    function automatic [255:0] stored(input [255:0] data);
        stored = data;
        if (flip_on && data[30:0] == flip_match)
            stored = stored ^ flip_mask;
        else if (flip2_on && data[30:0] == flip2_match)
            stored = stored ^ flip2_mask;
        if ((stuck_on && $realtime >= stuck_from_ns) || (stuck_all_from_ns >= 0.0 && $realtime >= stuck_all_from_ns))
            stored[stuck_bit] = stuck_value;
    endfunction

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // One access a cycle, the read returns the old contents
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= stored(wd_in);
            rd_out <= mem[addr_in];
        end
    end

endmodule
