// ============================================================================
// fakeregfile_32x46.v : behavioural model of the fakeregfile_32x46 macro, LEF ports
// ============================================================================

module fakeregfile_32x46 (
    input  wire         wclk,
    input  wire         wen_in,
    input  wire [4:0]   waddr_in,
    input  wire [45:0]  wdata_in,
    input  wire [45:0]  wmask_in,
    input  wire         rclk,
    input  wire         ren_in,
    input  wire [4:0]   raddr_in,
    output reg  [45:0]  rdata_out
);

    reg [45:0] mem [0:31];

    // ------------------------------------------------------------------------
    // Planted fault, off unless a plusarg selects it
    // ------------------------------------------------------------------------

    // +sram_stuck=NAME,... +sram_stuck_bit=N +sram_stuck_value=V
    // +sram_stuck_from_ns=T: in every instance whose path contains one of the
    // names, bit N of every word written from time T on is stored as V.
    // +sram_stuck_all_from_ns=T2 does the same in every instance from T2 on.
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
        if (stuck_bit >= 46)
            stuck_bit = stuck_bit % 46;
    end

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // Write under the bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if ((stuck_on && $realtime >= stuck_from_ns) || (stuck_all_from_ns >= 0.0 && $realtime >= stuck_all_from_ns))
                mem[waddr_in][stuck_bit] <= stuck_value;
        end
    end

    // Registered read, old data on a same-address write
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
