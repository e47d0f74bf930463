/* Toggle counts of a value dump */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef struct {
    int width;
    char *value;
    char *settled;
    int touched;
    int nvars;
    int *vars;
    int watched;
    uint32_t *counts;
} Slot;

typedef struct {
    int scope;
    int slot;
    char *name;
    int msb;
    int lsb;
} Var;

static char **scopes;
static int nscopes;
static Var *vars;
static int nvars;
static Slot *slots;
static int nslots;
static int *slot_of_code;
static long ncodes;

static int nintervals;
static long long *interval_start;
static long long *interval_end;

static uint64_t *windows;
static long nwindows;
static long long window_ps;

static void die(const char *text, const char *detail) {
    fprintf(stderr, "ir_toggles: %s%s%s\n", text, detail ? " " : "", detail ? detail : "");
    exit(1);
}

static void *grow(void *block, size_t size) {
    void *bigger = realloc(block, size);
    if (!bigger) die("out of memory", NULL);
    return bigger;
}

/* VCD identifiers are strings of printable characters, read here as
   numbers with digits 1 to 94 so that no two lengths give the same number */
static long code_number(const char *code, size_t length) {
    long number = 0;
    for (size_t index = length; index-- > 0;) number = number * 95 + (unsigned char)code[index] - 32;
    return number;
}

static int find_scope(const char *path) {
    for (int index = 0; index < nscopes; index++)
        if (strcmp(scopes[index], path) == 0) return index;
    scopes = grow(scopes, sizeof(char *) * (nscopes + 1));
    scopes[nscopes] = strdup(path);
    return nscopes++;
}

/* read the header: scopes, and one slot for each identifier */
static void read_header(FILE *dump) {
    char *line = NULL;
    size_t size = 0;
    char path[4096] = "";
    char kind[64], type[64], code[64], name[1024], range[128];
    int width;
    char **codes = NULL;
    while (getline(&line, &size, dump) > 0) {
        if (strncmp(line, "$scope", 6) == 0) {
            if (sscanf(line, "$scope %63s %1023s", type, name) != 2) die("unreadable scope:", line);
            if (strlen(path) + strlen(name) + 2 > sizeof(path)) die("scope too deep:", line);
            if (path[0]) strcat(path, ".");
            strcat(path, name);
        } else if (strncmp(line, "$upscope", 8) == 0) {
            char *dot = strrchr(path, '.');
            if (dot) *dot = 0; else path[0] = 0;
        } else if (strncmp(line, "$var", 4) == 0) {
            range[0] = 0;
            int fields = sscanf(line, "%63s %63s %d %63s %1023s %127s", kind, type, &width, code, name, range);
            if (fields < 5 || width < 1) die("unreadable variable:", line);
            vars = grow(vars, sizeof(Var) * (nvars + 1));
            codes = grow(codes, sizeof(char *) * (nvars + 1));
            Var *var = &vars[nvars];
            var->scope = find_scope(path);
            var->name = strdup(name);
            var->msb = width - 1;
            var->lsb = 0;
            if (range[0] == '[' && sscanf(range, "[%d:%d]", &var->msb, &var->lsb) != 2)
                var->msb = var->lsb = atoi(range + 1);
            codes[nvars] = strdup(code);
            long number = code_number(code, strlen(code));
            if (number >= ncodes) ncodes = number + 1;
            var->slot = width;
            nvars++;
        } else if (strncmp(line, "$enddefinitions", 15) == 0) {
            break;
        }
    }
    if (nvars == 0) die("no variables in the header", NULL);
    slot_of_code = grow(NULL, sizeof(int) * ncodes);
    for (long index = 0; index < ncodes; index++) slot_of_code[index] = -1;
    for (int index = 0; index < nvars; index++) {
        long number = code_number(codes[index], strlen(codes[index]));
        int width = vars[index].slot;
        if (slot_of_code[number] < 0) {
            slots = grow(slots, sizeof(Slot) * (nslots + 1));
            Slot *slot = &slots[nslots];
            memset(slot, 0, sizeof(Slot));
            slot->width = width;
            slot->value = calloc(width, 1);
            slot->settled = calloc(width, 1);
            slot->counts = calloc((size_t)width * (nintervals ? nintervals : 1), sizeof(uint32_t));
            if (!slot->value || !slot->settled || !slot->counts) die("out of memory", NULL);
            slot_of_code[number] = nslots++;
        }
        Slot *slot = &slots[slot_of_code[number]];
        if (slot->width != width) die("one identifier with two widths:", codes[index]);
        slot->vars = grow(slot->vars, sizeof(int) * (slot->nvars + 1));
        slot->vars[slot->nvars++] = index;
        vars[index].slot = slot_of_code[number];
    }
    free(line);
}

/* Count what changed during one time step, so that a bit that changes and
   returns within the step makes no transition. */
static int *touched_list;
static int ntouched;

static void settle(long long time, FILE *events) {
    long window = time / window_ps;
    if (window >= nwindows) {
        windows = grow(windows, sizeof(uint64_t) * (window + 1) * nscopes);
        memset(windows + nwindows * nscopes, 0, sizeof(uint64_t) * (window + 1 - nwindows) * nscopes);
        nwindows = window + 1;
    }
    for (int touched = 0; touched < ntouched; touched++) {
        Slot *slot = &slots[touched_list[touched]];
        slot->touched = 0;
        uint64_t flips = 0;
        for (int bit = 0; bit < slot->width; bit++) {
            if (slot->value[bit] == slot->settled[bit]) continue;
            flips++;
            slot->settled[bit] = slot->value[bit];
            for (int index = 0; index < nintervals; index++)
                if (time > interval_start[index] && time <= interval_end[index])
                    slot->counts[(size_t)index * slot->width + bit]++;
        }
        if (!flips) continue;
        for (int index = 0; index < slot->nvars; index++)
            windows[window * nscopes + vars[slot->vars[index]].scope] += flips;
        if (slot->watched) fprintf(events, "%d\t%lld\t%c\n", slot->watched - 1, time, slot->settled[0] + '0');
    }
    ntouched = 0;
}

static void change(const char *code, size_t length, const char *bits, size_t count) {
    long number = code_number(code, length);
    if (number >= ncodes || slot_of_code[number] < 0) return;
    Slot *slot = &slots[slot_of_code[number]];
    /* the value's last character is bit 0; missing high bits are 0, as are x and z */
    for (int bit = 0; bit < slot->width; bit++) {
        char digit = (size_t)bit < count ? bits[count - 1 - bit] : '0';
        slot->value[bit] = digit == '1';
    }
    if (!slot->touched) {
        slot->touched = 1;
        touched_list[ntouched++] = slot_of_code[number];
    }
}

int main(int argc, char **argv) {
    if (argc < 4)
        die("usage: ir_toggles DUMP WINDOW_PS OUT_DIR [--watch SCOPE.NAME]... [--interval START END]...", NULL);
    window_ps = atoll(argv[2]);
    if (window_ps <= 0) die("the window must be positive", NULL);
    const char *out_dir = argv[3];
    const char *watch[16];
    int nwatch = 0;
    for (int index = 4; index < argc; index++) {
        if (strcmp(argv[index], "--watch") == 0 && index + 1 < argc && nwatch < 16) {
            watch[nwatch++] = argv[++index];
        } else if (strcmp(argv[index], "--interval") == 0 && index + 2 < argc) {
            interval_start = grow(interval_start, sizeof(long long) * (nintervals + 1));
            interval_end = grow(interval_end, sizeof(long long) * (nintervals + 1));
            interval_start[nintervals] = atoll(argv[++index]);
            interval_end[nintervals] = atoll(argv[++index]);
            nintervals++;
        } else {
            die("unknown argument", argv[index]);
        }
    }

    FILE *dump = fopen(argv[1], "r");
    if (!dump) die("cannot read", argv[1]);
    read_header(dump);
    touched_list = grow(NULL, sizeof(int) * nslots);

    /* mark the watched signals */
    char path[8192];
    for (int index = 0; index < nwatch; index++) {
        int found = 0;
        for (int number = 0; number < nvars; number++) {
            snprintf(path, sizeof(path), "%s.%s", scopes[vars[number].scope], vars[number].name);
            size_t length = strlen(path), wanted = strlen(watch[index]);
            if (length >= wanted && strcmp(path + length - wanted, watch[index]) == 0 &&
                (length == wanted || path[length - wanted - 1] == '.')) {
                slots[vars[number].slot].watched = index + 1;
                found = 1;
                break;
            }
        }
        if (!found) die("no such signal to watch:", watch[index]);
    }

    snprintf(path, sizeof(path), "%s/events.tsv", out_dir);
    FILE *events = fopen(path, "w");
    if (!events) die("cannot write", path);
    fprintf(events, "signal\ttime_ps\tvalue\n");

    /* read the body */
    char *line = NULL;
    size_t size = 0;
    ssize_t length;
    long long time = 0, last = 0;
    long changes = 0;
    while ((length = getline(&line, &size, dump)) > 0) {
        while (length > 0 && (line[length - 1] == '\n' || line[length - 1] == '\r')) line[--length] = 0;
        if (length == 0) continue;
        char first = line[0];
        if (first == '#') {
            settle(time, events);
            time = atoll(line + 1);
            if (time < last) die("time runs backwards at", line);
            last = time;
        } else if (first == '0' || first == '1' || first == 'x' || first == 'z' || first == 'X' || first == 'Z') {
            change(line + 1, length - 1, line, 1);
            changes++;
        } else if (first == 'b' || first == 'B') {
            char *space = strchr(line, ' ');
            if (!space) die("unreadable change:", line);
            change(space + 1, strlen(space + 1), line + 1, space - line - 1);
            changes++;
        } else if (first == 'r' || first == 'R' || first == '$') {
            continue;
        } else {
            die("unreadable line:", line);
        }
    }
    settle(time, events);
    fclose(events);
    fclose(dump);
    free(line);

    /* write the toggles of each scope in each window */
    snprintf(path, sizeof(path), "%s/windows.tsv", out_dir);
    FILE *table = fopen(path, "w");
    if (!table) die("cannot write", path);
    fprintf(table, "window");
    for (int scope = 0; scope < nscopes; scope++) fprintf(table, "\t%s", scopes[scope]);
    fprintf(table, "\n");
    for (long window = 0; window < nwindows; window++) {
        fprintf(table, "%ld", window);
        for (int scope = 0; scope < nscopes; scope++)
            fprintf(table, "\t%llu", (unsigned long long)windows[window * nscopes + scope]);
        fprintf(table, "\n");
    }
    fclose(table);

    /* write the toggles of every bit in each interval */
    for (int index = 0; index < nintervals; index++) {
        snprintf(path, sizeof(path), "%s/interval%d.tsv", out_dir, index);
        table = fopen(path, "w");
        if (!table) die("cannot write", path);
        fprintf(table, "scope\tnet\ttoggles\n");
        for (int number = 0; number < nvars; number++) {
            Var *var = &vars[number];
            Slot *slot = &slots[var->slot];
            for (int bit = 0; bit < slot->width; bit++) {
                uint32_t count = slot->counts[(size_t)index * slot->width + bit];
                if (slot->width == 1 && var->msb == var->lsb && var->msb == 0 && !strchr(var->name, '['))
                    fprintf(table, "%s\t%s\t%u\n", scopes[var->scope], var->name, count);
                else
                    fprintf(table, "%s\t%s[%d]\t%u\n", scopes[var->scope], var->name,
                            var->msb >= var->lsb ? var->lsb + bit : var->lsb - bit, count);
            }
        }
        fclose(table);
    }
    printf("ir_toggles: %ld changes up to %lld ps, %d variables, %ld windows, %d intervals\n", changes, last, nvars,
           nwindows, nintervals);
    return 0;
}
